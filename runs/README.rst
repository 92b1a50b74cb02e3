Runs
====

Each row is a run that decided something. Its record, named in the first
column, gives the reports behind the figures. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV and the uncertainty of the constraints. Before
the clock tree they rest on ideal clocks and estimated wires, so they are
estimates. Hold is the worst hold slack before any hold repair. Overflow and
DRC count are those of the router, and stay empty until a run routes. Area
counts standard cells only, and cells count standard-cell instances.

==================  ========  ===============  ========  ========  ========  ========  =====  ==========  ======
Record              Level     Stage reached    WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)  Cells
==================  ========  ===============  ========  ========  ========  ========  =====  ==========  ======
lane_place_1 A      sad_lane  placement        +0.587    0         -0.661                   312,621     19,900
lane_place_1 B      sad_lane  placement        +0.841    0         -0.674                   318,402     20,145
lane_place_1 C      sad_lane  placement        +0.749    0         -0.670                   318,815     20,384
lane_place_1 D      sad_lane  placement        +0.665    0         -0.682                   317,513     20,204
lane_place_1 E      sad_lane  placement        +0.991    0         -0.668                   330,019     20,685
==================  ========  ===============  ========  ========  ========  ========  =====  ==========  ======
