Antenna 1
=========

Sign-off's antenna check and the kit's antenna deck do not see every
antenna on a net that crosses a lane's edge. Sign-off judges the top from
its own database, in which each lane is an abstract, and the kit's deck
takes any diode on a net as protection, even one that only a higher metal
joins. We ran a stricter form of the kit's deck on
the top's merged GDS, lanes included. It was derived at run time from the
kit's ``antenna.drc`` in the build folder (nothing of the kit is committed)
and differs from it in two ways:

* a net's diode no longer waives the whole net, and
* a diode of over 0.16 um\ :sup:`2` counts for a gate only at the metal
  levels on which it is already joined to that gate.

The top's route stage places an ``sg13g2_antennanp`` beside each lane input
pin and beside each top gate that a lane output drives (``flow/top/route.tcl``,
section Lane edge diodes), and the router's antenna repair adds its own.
Ratios up to 220 against the kit's limit of 200 may stand.

Runs
----

Each run read the whole merged top (47.9 million shapes) with KLayout at four
threads and took 12 to 14 minutes.

* Run A, the top's layout J of ``top_route_1`` (the layout of run
  signoff_1), as built.
* Run B, the same GDS with the layout of ``sg13g2_antennanp`` emptied, so
  that no diode remains anywhere in the top or the lanes. This is the bad
  input that shows the deck finds what the diodes cover.
* Run C, the top's GDS of the release run (``release_1_0``, GDS sha256
  beginning ``a24bbd53``), after that run.
* Run D, the compact top's GDS of release 1.1 (``release_1_1``, GDS sha256
  beginning ``ee32fa84``), after that run, at two threads (11 minutes 48
  seconds).
* Run E, the ECO's top GDS of release 1.2 (``release_1_2``, GDS sha256
  beginning ``ed6ce6f7``), after that run, at four threads (13 minutes 35
  seconds).

Results
-------

=====  ===================================  =======  ===============  =====================
Run    Layout                               Markers  Nets             Worst ratio (limit 200)
=====  ===================================  =======  ===============  =====================
A      layout J, as built                   0        0                none over 200
B      layout J, diodes emptied             20       2 (4 gates)      306
C      release_1_0, as built                0        0                none over 200
D      release_1_1, as built                0        0                none over 200
E      release_1_2, as built                0        0                none over 200
=====  ===================================  =======  ===============  =====================

In run B both nets are lane edge nets. Their gates lie at (942.3, 1286.0) and
(2502.3, 720.0) um, on the spine side of ``u_lane0``'s and ``u_lane3``'s
pin corridors, and each is flagged from Metal3 up to TopMetal2 (``Ant.b``,
the cumulative metal area over the gate area), with ratios of 306 and 230 at
their worst. With the diodes in place
(runs A and C) nothing is flagged, so the edge diodes that the route stage
places are what protects those nets, and no fix was needed. The count is 0
before and after the flow's changes of this release.

Not checked
-----------

* The lanes' own nets inside the lane are covered by the lane's sign-off,
  whose antenna check sees every gate in the lane's own database.
* The deck was run on the top only. The lane GDS alone has no net that
  crosses an edge.
