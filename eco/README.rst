ECO patches
===========

Release 1.2 adds the SAD limit (register SAD_LIMIT and event
INT_STATUS.sad_high) to release 1.1 as a functional ECO. The released RTL,
testbench and test cases stay as they are, and the change is kept as one
unified diff, ``eco1.patch``, against the project's root. It changes:

* ``ahb_regs``, ``status_mirror`` and ``sad_top``
* the testbench, its run list, the AHB register unit test and the reset
  simulation from X
* the reference model, which gains the flag of a result word
* the bench's run list in ``design.json``

The interface specification, section SAD limit, gives the function.
Release 1.3, the 150 MHz grade, takes the same patch, which make applies to
a copy of its own in ``build/150mhz/src``, and synthesizes both levels from
that copy.

Making the patch
----------------

We copy ``rtl``, ``tb``, ``tests/cases``, ``model`` and ``design.json``
twice into a scratch folder in the build area, as ``a`` and ``b``, edit
``b``, and write the patch from the scratch folder::

   diff -ruN a b > eco/eco1.patch

``make eco1-scratch`` lays out ``a`` and ``b`` in ``build/eco1_work`` with
the patch applied to ``b``, and ``make eco1-patch`` writes the patch again
from them, without the file dates.

Applying and testing
--------------------

``make eco1-source`` copies the same sources into
``build/compact/eco1/src`` (``ECO1_SRC``), applies the patch with
``patch -p1`` and writes a ``design.json`` there whose source paths point
into the copy, so that sign-off run from the project's root judges the
patched design. The copy is remade only when one of its inputs changes.

``make eco1-test`` runs on the copy the model's tests, every bench run with
zero and with random initial values, the top-level unit tests and the
four-state reset simulation of the RTL.

Second ECO
----------

Release 1.4 changes release 1.3's INT_STATUS.sad_high to a rule of two
words in a row and its ID to 5AD0_0101, in metal alone (interface
specification, section SAD runs). ``eco2.patch`` is one unified diff
against the sources with ``eco1.patch`` applied, and make applies it after
that patch. It changes:

* ``ahb_regs`` (ID) and ``sad_top`` (the register ``previous_high`` and the
  event's rule)
* the reference model and its tests
* the testbench, its run list and ``design.json``'s bench runs, the AHB
  register unit test and the reset simulation from X, and the core period
  of ``tb/run.sh`` and of the reset simulation, which take release 1.4's
  6.666 ns

``make eco2-scratch`` lays out ``build/eco2_work/a`` with the first patch
applied and ``b`` with both, and ``make eco2-patch`` writes the second
patch from them. ``make eco2-source`` builds the copy in
``build/150mhz/eco2/src``, and ``make eco2-test`` runs on it the model's
tests, every bench run with zero and with random initial values, the
top-level unit tests and the four-state reset simulation of the RTL.

RF admission
------------

``admission.patch`` changes ``sad_top`` alone, as a diff against the
released RTL: a line's first beat is accepted only while the lane whose
turn it is has a free bank, as the interface specification, section
Streams, states. Make applies it first, ahead of the two ECO patches, to
the copies of releases 1.5 and 1.6 (``build/low_power/src`` and
``build/mbist/src``), so that release 1.6 with its memory test never
started still behaves as release 1.5 from the same sources. The sources of
releases 1.0 to 1.4 build those releases as they were shipped, and release
1.3's routed top stays the frozen start of releases 1.5 and 1.6.
