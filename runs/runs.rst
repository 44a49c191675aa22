Runs
====

One line for each run that decided something. Timing is at the slow corner with 5% derates, and
hold at the fast corner once there is a tree; WNS and TNS are the flow's own reports except in the
sign-off lines. From rc1 on, the overflow is given for each global route before detailed routing.
The records are in this folder, named in the last column.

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
c1, gate-group scan   sign-off       +0.400  0       +0.091   432       0 router               106,949 cells              r08_flow_timing.rst
c2, stitch after TDP  global route   -       -       -        192       -                      -                          r09_congestion.rst
c3, rail via columns  global route   -       -       -        18        -                      -                          r09_congestion.rst
c4, 120 um bands      global route   -       -       -        56        -                      -                          r09_congestion.rst
c5, south strip       global route   -       -       -        18        -                      -                          r09_congestion.rst
c6, outer gaps        detail route   +0.729  0       +0.101   0         0 router               105,088 cells              r09_congestion.rst
rc1, RC corners       sign-off       +0.229  0       +0.099   0, 2      0 router               109,748 cells              r10_scan_hold.rst
rc2, full re-route    detail route   -       -       -        1, 3, 0   0 router               110,522 cells              r09_congestion.rst
X sources defined     equivalence    -       -       -        -         -                      87,422 cells at synthesis  r11_equivalence_x.rst
Bench gaps, keep fix  RTL bench      -       -       -        -         -                      -                          r12_verification_gaps.rst
Scan capture          netlist sim    -       -       -        -         -                      -                          r13_scan_capture.rst
Views read back       views          -       -       -        -         -                      -                          r14_views.rst
Pad list, bonding     pad list       -       -       -        -         -                      -                          r16_pads_bonding.rst
r15, release 1.0      sign-off       +0.442  0       +0.096   0, 0      0 router, 0 deck       52.5% placed, 54.1% final  r15_release.rst
Area and power, 1.0   release build  -       -       -        -         -                      1.85 mm² cells, 75.8 mW    r17_area_power.rst
1.1 freeze            synthesis      -2.54   -       -        -         -                      73,898 cells, 1.30 mm²     r18_release_1v1_changes.rst
Core 2,388.96         detail route   -       -       -        -, 1,148  0 router               52.4% placed               r18_release_1v1_changes.rst
Core 2,419.2          detail route   +0.095  0       +0.099   10, 16    0 router               51.1% placed               r18_release_1v1_changes.rst
Clock gates padded    detail route   -       -       -        2, 3      0 router               51.1% placed               r18_release_1v1_changes.rst
r19, release 1.1      sign-off       +0.091  0       +0.099   10, 16    0 router, 0 deck       51.1% placed, 53.1% final  r19_release_1v1.rst
ECO 1.2 bench         RTL bench      -       -       -        -         -                      -                          r21_eco_bench.rst
Spares fixed first    global route   -       -       -        39, 43    -                      98 clusters                r20_spare_cells.rst
Spares after placing  global route   -       -       -        19, 20    -                      98 clusters                r20_spare_cells.rst
Least crowded spot    global route   -       -       -        20, 16    -                      107 clusters               r20_spare_cells.rst
1.2 base layout       detail route   +0.150  0       +0.059   14, 16    0 router               51.7%, 105 clusters        r20_spare_cells.rst
ECO, first mapping    ECO layout     -2.772  -       +0.059   -         0 router               17 spare cells             r22_eco_layout.rst
ECO, release mapping  ECO layout     +0.021  0       +0.059   -         0 router               17 spares, 40 nets         r22_eco_layout.rst
r23, 1.2 base         sign-off       +0.151  0       +0.060   14, 16    0 router, 0 deck       51.7%, 105 clusters        r23_release_1v2.rst
r23, 1.2 after ECO    sign-off       +0.022  0       +0.060   14, 16    0 router, 0 deck       17 spares, 45 nets         r23_release_1v2.rst
Gated scan capture    netlist sim    -       -       -        -         -                      415 gates, 10,729 flops    r24_release_1v3_rtl.rst
Counts case, E5, F5   RTL bench      -       -       -        -         -                      -                          r24_release_1v3_rtl.rst
1.3 RTL, 1.2 spares   detail route   +0.224  0       +0.104   9, 10     0 router               105 clusters               r26_memory_paths.rst
Read cone, macro clk  detail route   +0.246  0       +0.100   4, 8      0 router               105 clusters               r26_memory_paths.rst
Spares by kind        GDS            +0.252  0       +0.099   7, 10     0 router               119 clusters, 1.96%        r25_spare_cells_by_kind.rst
Band clusters         detail route   +0.112  0       +0.103   3, 6      0 router               113 clusters, 1.86%        r25_spare_cells_by_kind.rst
1.3 candidate         GDS            +0.126  0       +0.099   3, 6      0 router               113 clusters, 53.8% final  r28_release_1v3.rst
Mutant verdicts       RTL mutants    -       -       -        -         -                      -                          r27_mutants.rst
r28, release 1.3      sign-off       +0.126  0       +0.099   3, 6      0 router, 0 deck       51.7%, 113 clusters        r28_release_1v3.rst
Trial at 8.138 ns     placement      +0.322  0       -        -         -                      75,087 synth cells         r29_grade_trial.rst
Trial at 8.138 ns     clock tree     +0.133  0       +0.100   -         -                      read 0.353 ns              r29_grade_trial.rst
Bypass mux, lead      clock tree     +0.001  0       +0.100   -         -                      read 0.718 ns              r29_grade_trial.rst
Unpadded, grade       GDS            +0.352  0       +0.098   32, 30    0 router               read 0.787 ns              r30_grade_closure.rst
Clock gates padded    GDS            +0.434  0       +0.110   32, 33    0 router               read 0.687 ns              r30_grade_closure.rst
Tap file padded       global route   -       -       -        38        -                      -                          r30_grade_closure.rst
One via column        global route   -       -       -        36        -                      -                          r30_grade_closure.rst
Straps 120.96 um      global route   -       -       -        46        -                      -                          r30_grade_closure.rst
Grade bench runs      RTL bench      -       -       -        -         -                      7 of 12 pass at 8.138      r31_grade_function.rst
RTL compare points    sign-off rtl   -       -       -        -         -                      419 of 46,636 (1.4)        r33_equivalence_points.rst
r32, first run        sign-off       +0.433  0       +0.110   32, 33    0 router, 0 deck       51.7%, 1,757,323 um²       r32_release_1v4.rst
r32, release 1.4      sign-off       +0.433  0       +0.110   32, 33    0 router, 0 deck       51.7%, 1,757,323 um²       r32_release_1v4.rst
1.4 rebuilt           GDS            +0.434  0       +0.110   -         0 router               soft reset -4.224 ns       r34_faults_at_the_pins.rst
Faults 1,2,3,5,6      GDS            +0.063  0       +0.113   -         0 router               soft reset -6.770 ns       r34_faults_at_the_pins.rst
Seven faults, first   GDS            +0.142  0       +0.090   19, 13    0 router               read 0.592 ns              r34_faults_at_the_pins.rst
Seven faults, J2      GDS            +0.154  0       +0.097   1, 2      0 router               read 0.699 ns              r34_faults_at_the_pins.rst
Grade bench, 1.5      RTL bench      -       -       -        -         -                      7 of 12 pass at 8.138      r35_release_1v5.rst
r35, release 1.5      sign-off       +0.154  0       +0.097   1, 2      0 router, 0 deck       52.1%, 1,777,390 um²       r35_release_1v5.rst
1.5 rebuilt, TM2.bR   sign-off drc   -       -       -        -         2 own rule             -                          r36_release_1v6.rst
Grade bench, 1.6      RTL bench      -       -       -        -         -                      7 of 12 pass at 8.138      r36_release_1v6.rst
r36, release 1.6      sign-off       +0.205  0       +0.099   1, 0      0 router, 0 deck       52.2%, 1,763,277 um²       r36_release_1v6.rst
====================  =============  ======  ======  =======  ========  =====================  =========================  =======================
