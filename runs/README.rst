Runs
====

Each row is a run that decided something. Its record, named in the first
column, gives the reports behind the figures. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV and the uncertainty of the constraints. Before
the clock tree they rest on ideal clocks and estimated wires, so they are
estimates. Hold is the worst hold slack before any hold repair, and for a
routed run sign-off's worst hold slack after repair. Overflow and
DRC count are those of the router, and stay empty until a run routes. Area
counts standard cells only, and cells count standard-cell instances.

=====================  ========  ===============  ========  ========  ========  ========  =====  ==========  ======
Record                 Level     Stage reached    WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)  Cells
=====================  ========  ===============  ========  ========  ========  ========  =====  ==========  ======
lane_place_1 A         sad_lane  placement        +0.587    0         -0.661                     312,621     19,900
lane_place_1 B         sad_lane  placement        +0.841    0         -0.674                     318,402     20,145
lane_place_1 C         sad_lane  placement        +0.749    0         -0.670                     318,815     20,384
lane_place_1 D         sad_lane  placement        +0.665    0         -0.682                     317,513     20,204
lane_place_1 E         sad_lane  placement        +0.991    0         -0.668                     330,019     20,685
lane_place_1 F         sad_lane  placement        +0.657    0         -0.668                     324,571     20,241
lane_route_1 A         sad_lane  sign-off         +0.726    0         +0.039    5         0      361,347     22,461
lane_route_1 B         sad_lane  sign-off         +0.784    0         +0.120    0         0      361,744     22,567
lane_route_1 C         sad_lane  sign-off         +0.788    0         +0.121    0         0      361,692     22,562
lane_route_1 D         sad_lane  sign-off         +0.807    0         +0.119    0         0      364,085     22,841
lane_route_1 E         sad_lane  sign-off         +0.576    0         +0.124    1         0      364,379     22,930
lane_route_1 F         sad_lane  sign-off         +0.573    0         +0.125    0         0      363,539     22,738
top_place_1 A          sad_top   placement        -0.466    -0.551    -0.344                                 13,169
top_place_1 B          sad_top   placement        +0.356    0         -0.344                                 13,175
top_place_1 C          sad_top   placement        -0.662    -2.049    -0.374                     283,629     12,081
top_place_1 D          sad_top   placement        +1.092    0         -0.338                     284,841     12,061
top_place_1 E          sad_top   placement        +0.528    0         -0.351                     283,691     12,174
top_place_1 E'         sad_top   placement        -0.948    -20.429   -0.451                     283,691     12,174
top_place_1 F          sad_top   placement        +0.538    0         -0.444                     291,536     12,969
top_place_1 G          sad_top   placement        +0.829    0         -0.455                     291,102     13,034
top_route_1 B          sad_top   routing                                        432       0
top_route_1 C          sad_top   GDS              +0.329    0         +0.047    0         0      323,489
top_route_1 D          sad_top   GDS              +0.312    0         +0.052    0         0      326,024
top_route_1 E          sad_top   GDS              +0.261    0         +0.063    0         0      322,134     15,619
top_route_1 F          sad_top   GDS              +0.459    0         +0.043    0         0      327,523
top_route_1 G          sad_top   sign-off         +0.059    0         +0.060    0         0      323,801     15,475
top_route_1 H          sad_top   sign-off         +0.023    0         +0.069    0         0      322,767     15,412
top_route_1 I          sad_top   sign-off         -0.026    -0.026    +0.069    0         0      322,706
top_route_1 J          sad_top   sign-off         +0.129    0         +0.069    0         0      322,707     15,412
signoff_1 A            sad_lane  sign-off         +0.573    0         +0.125    0         0      363,539     22,738
signoff_1 B            sad_top   sign-off         +0.985    0         +0.106    0         0      322,707     15,412
correlation_1          sad_top   GDS              +1.300    0         +0.050    1         0      287,642     13,082
signoff_2 A            sad_lane  sign-off         +0.721    0         +0.099    3         0      354,037     22,011
signoff_2 C            sad_top   sign-off         +1.272    0         +0.072    0         0      288,825     13,253
signoff_2 D            sad_top   sign-off         +1.399    0         +0.054    2         0      289,807     13,385
release_1_0 A          sad_lane  sign-off         +0.721    0         +0.099    3         0      354,037     22,011
release_1_0 B          sad_top   sign-off         +1.399    0         +0.054    2         0      289,807     13,385
compact_floorplan_1 L  sad_lane  sign-off         +0.820    0         +0.103    7         0      353,997     22,103
compact_floorplan_1 1  sad_top   GDS              +0.599    0         +0.034              0
compact_floorplan_1 2  sad_top   GDS              +0.782    0         +0.062    82        0
compact_floorplan_1 3  sad_top   routing                                        8,676
compact_floorplan_1 4  sad_top   GDS              +0.896    0         +0.051    89        0
compact_floorplan_1 5  sad_top   GDS              +1.128    0         +0.038    26        0
compact_floorplan_1 6  sad_top   GDS              +0.877    0         +0.032    16        0
compact_floorplan_1 7  sad_top   GDS              +0.891    0         +0.043    3         0
compact_floorplan_1 8  sad_top   sign-off         +1.137    0         +0.040    2         0      293,062     13,690
release_1_0_rebuild A  sad_lane  sign-off         +0.721    0         +0.099    3         0      354,037     22,011
release_1_0_rebuild B  sad_top   sign-off         +1.399    0         +0.054    2         0      289,807     13,385
release_1_1 A          sad_lane  sign-off         +0.820    0         +0.103    7         0      353,997     22,103
release_1_1 B          sad_top   sign-off         +1.137    0         +0.040    2         0      293,062     13,690
eco1_1 try 1           sad_top   sign-off         +0.430    0         +0.041              0      298,137     13,928
eco1_1 try 2           sad_top   sign-off         +0.674    0         +0.040              0      298,224     13,936
eco1_1 try 4           sad_top   sign-off         +0.643    0         +0.040              0      298,222     13,936
release_1_2 A          sad_lane  sign-off         +0.820    0         +0.103    7         0      353,997     22,103
release_1_2 B          sad_top   sign-off         +0.643    0         +0.040              0      298,222     13,936
release_1_2 C          sad_lane  sign-off         +0.721    0         +0.099    3         0      354,037     22,011
release_1_2 D          sad_top   sign-off         +1.399    0         +0.054    2         0      289,807     13,385
release_1_2 E          sad_lane  sign-off         +0.820    0         +0.103    7         0      353,997     22,103
release_1_2 F          sad_top   sign-off         +1.137    0         +0.040    2         0      293,062     13,690
grade_1 1              sad_lane  sign-off         +0.365    0         +0.089              0      355,978     22,328
grade_1 3              sad_lane  sign-off         +0.326    0         +0.096              0      364,382     22,747
grade_1 3              sad_top   sign-off         +0.253    0         +0.070    106       0      315,560
grade_1 6              sad_lane  sign-off         +0.353    0         +0.095    3         0      364,765     22,808
grade_1 6              sad_top   sign-off         +0.177    0         +0.031    5         0      305,953     14,287
release_1_3 A          sad_lane  sign-off         +0.353    0         +0.095    3         0      364,765     22,808
release_1_3 B          sad_top   sign-off         +0.177    0         +0.031    5         0      305,953     14,287
release_1_3 C          sad_lane  sign-off         +0.353    0         +0.095    3         0      364,765     22,808
release_1_3 D          sad_top   sign-off         +0.177    0         +0.031    5         0      305,953     14,287
release_1_3 E          sad_lane  sign-off         +0.721    0         +0.099    3         0      354,037     22,011
release_1_3 F          sad_top   sign-off         +1.399    0         +0.054    2         0      289,807     13,385
release_1_3 G          sad_lane  sign-off         +0.820    0         +0.103    7         0      353,997     22,103
release_1_3 H          sad_top   sign-off         +1.137    0         +0.040    2         0      293,062     13,690
release_1_3 I          sad_lane  sign-off         +0.820    0         +0.103    7         0      353,997     22,103
release_1_3 J          sad_top   sign-off         +0.643    0         +0.040              0      298,222     13,936
eco2_1                 sad_top   sign-off         +0.177    0         +0.031              0      305,953     14,287
release_1_4 A          sad_lane  sign-off         +0.353    0         +0.095    3         0      364,765     22,808
release_1_4 B          sad_top   sign-off         +0.177    0         +0.031              0      305,953     14,287
release_1_4 C          sad_lane  sign-off         +0.353    0         +0.095    3         0      364,765     22,808
release_1_4 D          sad_top   sign-off         +0.177    0         +0.031    5         0      305,953     14,287
release_1_4 E          sad_lane  sign-off         +0.721    0         +0.099    3         0      354,037     22,011
release_1_4 F          sad_top   sign-off         +1.399    0         +0.054    2         0      289,807     13,385
release_1_4 G          sad_lane  sign-off         +0.820    0         +0.103    7         0      353,997     22,103
release_1_4 H          sad_top   sign-off         +1.137    0         +0.040    2         0      293,062     13,690
release_1_4 I          sad_lane  sign-off         +0.820    0         +0.103    7         0      353,997     22,103
release_1_4 J          sad_top   sign-off         +0.643    0         +0.040              0      298,222     13,936
power_1_4 A            sad_lane  sign-off         +0.353    0         +0.095    3         0      364,765     22,808
power_1_4 B            sad_top   sign-off         +0.177    0         +0.031              0      305,953     14,287
mutant_94              sad_top   RTL (merger)
lockstep_1             sad_top   RTL simulation
low_power_1 A          sad_lane  sign-off         +0.297    0         +0.106    3         0      366,766     22,774
low_power_1 B          sad_top   sign-off         +0.046    0         +0.018    1         0      307,750     14,547
low_power_1 C          sad_top   sign-off         +0.077    0         +0.028    1         0      307,777     14,547
lockstep_2             sad_top   RTL simulation
release_1_5 A          sad_lane  sign-off         +0.297    0         +0.106    3         0      366,766     22,774
release_1_5 B          sad_top   sign-off         +0.077    0         +0.028    1         0      307,777     14,547
mutant_0_2             sad_lane  RTL (lane)
clock_rounds_1         sad_top   routing          +0.053    0         +0.018              0      307,699
lockstep_3             sad_top   RTL simulation
release_1_6 A          sad_lane  sign-off         +0.342    0         +0.102    1         0      376,940     23,298
release_1_6 B          sad_top   sign-off         +0.270    0         +0.036    79        0      324,090     15,152
port_buffers_1 A       sad_top   hand-off         +0.060    0         +0.054
port_buffers_1 B       sad_top   hand-off         +0.026    0         +0.019
port_buffers_1 C       sad_top   ECO              -0.135    -0.273    +0.005
port_buffers_1 D       sad_top   hand-off         -0.136    -0.558    +0.074
port_buffers_1 E       sad_top   hand-off         +0.152    0         +0.039
release_1_6 C          sad_lane  sign-off         +0.342    0         +0.102    1         0      376,940     23,298
release_1_6 D          sad_top   sign-off         +0.196    0         +0.053    78        0      327,652     15,668
release_1_6 E          sad_top   placement
release_1_6 F          sad_top   sign-off         +0.044    0         +0.042              0      332,120
release_1_6 G          sad_top   clock rounds     -0.192    -0.192    +0.032
release_1_6 H          sad_lane  sign-off         +0.342    0         +0.102    1         0      376,940     23,298
release_1_6 I          sad_top   sign-off         +0.387    0         +0.017    125       0      335,954     15,902
admission_1            sad_top   RTL simulation
=====================  ========  ===============  ========  ========  ========  ========  =====  ==========  ======

Records without a row judge the function, the project's checks or the
hand-off rather than a layout: ``checks``, ``mutants``, ``eco1_rtl``,
``antenna_1``, ``handoff_1``, ``handoff_2``, ``w1c_phase_1``,
``mbist_faults_1``, ``xreset_period_1``, ``mbist_ir_1`` and ``ci_1_6``.
``xreset_period_1`` reran the reset simulation of releases 1.0 to 1.5 at
their own core periods, on their release builds' netlists, first with the
testbench change as a patch and then with it applied. ``mbist_ir_1`` ran
the static IR-drop check of the memory test on release 1.5's final
layouts, before release 1.6 has any.

In ``release_1_3``, rows A and B are the first release run of the 150 MHz
grade at ``9d47e0d``, which failed sign-off on the testbench alone, and C
and D the run at ``1667d64`` that signed it off on the same layouts. Rows E
to J are releases 1.0, 1.1 and 1.2 signed off again at ``1667d64``, each
layout byte for byte as released.

Row ``eco2_1`` is the second ECO's sign-off run in the working copy, whose
figures ``runs/signoff.csv`` records. In ``release_1_4``, rows A and B are
release 1.4's run at ``6d8ef32``; the ECO's top has no overflow figure,
since its route is incremental. Rows C to J are releases 1.3, 1.0, 1.1
and 1.2 signed off again at ``6d8ef32``, each layout byte for byte as
released.

Rows ``power_1_4`` A and B are release 1.4's sign-off runs (rows
``release_1_4`` A and B) read again by ``make power-breakdown
VARIANT=eco2``, which splits their power of 38.202 mW a lane and
173.246 mW for the block by class, unit and register group. The layouts and
their figures are those runs'.

In ``low_power_1``, row A is release 1.5's lane, B its top after the ECO,
which failed the project's clock report (0.188 ns off the top's mean), and
C the top with the clock rounds that followed, which passed every check.

In ``release_1_5``, rows A and B are release 1.5's run at ``1ea808f``,
whose layouts are byte for byte those of ``low_power_1`` C. Releases 1.0
to 1.4 were rebuilt at the same commit through their hand-off only, with
no sign-off run, so they have no row.

Row ``mutant_94`` is a proof on the RTL of the merger in release 1.4's
copy, with no layout behind it, so its figure columns stay empty.

Row ``mutant_0_2`` proves two of release 1.5's lane mutants on the RTL of
the lane and of its SRAM wrapper, with no layout behind it, so its figure
columns stay empty too.

Row ``lockstep_1`` judges the lockstep check of release 1.5 against
release 1.4 on copies of release 1.4's RTL, one of them unchanged, so it
reaches no layout and has no figures.

Row ``clock_rounds_1`` is the top's clock rounds in their keep mode on
release 1.5's top after its ECO. It reached no sign-off, so its slacks are
the stage's own on extracted wires.

Row ``lockstep_2`` runs release 1.5's RTL through the lockstep with the
compares inside the lanes and the checks of the gated groups, and the
check on copies of release 1.5's RTL with one gate or marker changed. It
reaches no layout either.

Row ``lockstep_3`` runs release 1.6's RTL through the lockstep against
release 1.5 with its read mask, and judges the check on stand-in copies of
release 1.5's RTL. It reaches no layout.

Row ``admission_1`` runs the RF admission bench on release 1.6's RTL with
and without the admission, and reaches no layout.

Rows ``port_buffers_1`` A to E are the five placements of release 1.6's
top that the hand-off's model check judged, in the working build. Their
slacks are the flow's own at the top's last stage on extracted wires (C at
the final stage, since its ECO stopped), and they reached no sign-off.

In ``release_1_6``, rows A and B are the first release run at ``827e88b``,
which signed off both levels and stopped in the hand-off, and C and D the
run at ``b57f652`` with the AHB port buffers at their pins. The lane of C
is byte for byte A's. Rows E to G are the
working build's tops from the sources with the RF admission: E stopped in
legalization (six reset synchronizer cells under the AHB region), F failed
sign-off's crossings check alone (the reset bypass split into NAND terms),
and G, with the bypass as one mux cell, read its setup from the flow on
extracted wires after the clock rounds. H and I are the release run at
``4de4a97``, whose lane is byte for byte C's.
