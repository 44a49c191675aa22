Runs
====

One line for each run that decided something. Timing is at the slow corner with 5% derates, and
hold at the fast corner once there is a tree; WNS and TNS are the flow's own reports except in the
sign-off line. The records are in this folder, named in the last column.

====================  =============  ======  ======  =======  ========  =====================  =========================  =======================
Run                   Stage reached  WNS ns  TNS ns  Hold ns  Overflow  DRC                    Area                       Record
====================  =============  ======  ======  =======  ========  =====================  =========================  =======================
First synthesis       synthesis      -2.27   -1,831  -        -         -                      86,124 cells, 3.85 mm²     r01_first_synthesis.rst
Bench bring-up        RTL bench      -       -       -        -         -                      -                          r02_bench_bringup.rst
Mutation check        RTL mutants    -       -       -        -         -                      -                          r03_mutants.rst
P0, plan floorplan    placement      +0.690  0       -0.46    4,768     -                      51.7%                      r04_layout.rst
P3, 300 um bank gaps  global route   +0.571  0       -        73        -                      51.7%                      r04_layout.rst
R1, first route       detail route   -1.32   -14.5   +0.004   56        0                      53%                        r04_layout.rst
M4, flow to GDS       GDS            -0.56   -5.5    +0.114   138       0                      54%                        r04_layout.rst
Final flow, sign-off  sign-off       +0.094  0       +0.089   -         0 router, 22,738 deck  52.4% placed, 54.6% final  r05_signoff.rst
s5, SRAM input regs   sign-off       +0.600  0       +0.086   -         not run                52.6% placed               r06_memory_paths_eco.rst
s7, ECO, case lifted  sign-off       +0.207  0       +0.110   151       not run                52.6% placed, 54.4% final  r06_memory_paths_eco.rst
r07, clean build      sign-off       +0.207  0       +0.110   151       0 router, 0 deck       52.6% placed, 54.4% final  r07_signoff.rst
====================  =============  ======  ======  =======  ========  =====================  =========================  =======================
