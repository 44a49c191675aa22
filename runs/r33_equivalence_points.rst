Random-cycle compare points of the RTL check
============================================

Sign-off's rtl check compares the final netlist, read from the layout's DEF, with the RTL register by
register. A point that the proof neither proves nor refutes within 3,000 conflicts a call is listed in
the check's ``points.txt`` and rests on 64 random runs of 20,000 cycles. The comparison holds
``scan_en`` and ``test_mode`` at 0 and leaves out ``sym_data[7:0]``, which the scan outputs share. The
count rose from 418 (release 1.1, r19) to 420 (1.2, r23) and 421 (1.3, r28). The README had called
all of them the lanes' products.

We rebuilt the layouts of releases 1.1 (f8bae6e) and 1.2 (e5a5657, base layout) and of main at 42a8cc4
(the release 1.3 RTL with the grade's constraints), and ran ``signoff run signoff/hornsea_ubr.toml
--only rtl`` on each. The 1.2 base DEF has the same sha256 as the reference build of 1.2. Release 1.3
was checked again on r28's own DEF. Each check took 953 to 1,039 s. Release 1.4's column comes from the
first run of r32 (01f693a)::

    PASS  rtl          7 of 7 items passed, 981 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 418 of 46635 compare points rest on 20000 random cycles (...)

=================  ==================  =====================  =====  ======
Build              Release run         This run               Lanes  Farrow
=================  ==================  =====================  =====  ======
1.1, f8bae6e       418 of 46,635, r19  418 of 46,635 (twice)  324     94
1.2 base, e5a5657  420 of 46,645, r23  420 of 46,635          324     96
1.3, a37feda       421 of 46,636, r28  420 of 46,626          324     97, 96
main, 42a8cc4      none                419 of 46,626          324     95
1.4, 3958aae       419 of 46,626, r32  419 of 46,636          324     95
=================  ==================  =====================  =====  ======

The 324 lane points are bits 6 to 32 of ``product_k``, ``product_m`` and ``product_n`` in each of the
four lanes. They are the same in every build, although synthesis and layout restructure these
multipliers differently in each. The rest are interpolator registers, not lane products: the
coefficient stage (``s2_k1``, ``s2_k2``, ``s2_k3``), the Horner steps (``s3_t``, ``s4_t``, ``s5_t``)
and the two gain products (``s6_high``, ``s6_low``). Every difference between the lists is one of a
few of these bits (R on random cycles, P proved).

===============================  =====  ========  =========  ==========  ====  ====
Register (``u_core.u_farrow``)   1.1    1.2 base  1.3, r28   1.3, here   main  1.4
===============================  =====  ========  =========  ==========  ====  ====
``s2_k2[11]``                    R      P         P          P           P     P
``s2_k3[9]``, ``s2_k3[10]``      P      R         R          R           R     P
``s2_k3[12]``, ``s2_k3[13]``     P      P         P          P           P     R
``s6_high[21]``                  P      R         R          R           P     R
``s6_high[22]``                  P      P         R          P           P     P
``s6_low[21]``                   R      R         R          R           R     P
===============================  =====  ========  =========  ==========  ====  ====

Releases 1.1 and 1.2 have the same RTL and the same synthesized netlist, byte for byte. The logic that
feeds each of the registers that changed is also identical in the two final netlists, apart from
buffers, inverter pairs and drive strengths. Their results therefore follow from the rest of the
netlist (1.2's spare cells and placement), not from their own logic. The saturating write-back count
was not in 1.2's base RTL, so it did not cause the rise. The count alone already re-synthesizes every
interpolator cone differently (synthesis at 3f4cc96), and the clock gates' test enable does so again
in 1.3. Neither changes the function of the interpolator or the lanes with ``scan_en`` and
``test_mode`` at 0.

Release 1.3's 421st point, ``s6_high[22]``, is proved in three partial runs on the same DEF and RTL:
rtl alone, equiv with rtl, and the design and logic checks. The release run gave the proof a
different input (94,363 against 95,791 AND nodes) and counted 14,624 register points against 14,590.
Its check took 3,856 s. We did not look further, because the difference lies inside sign-off.

In release 1.4 the synthesis target of 8.138 ns and the bypass mux re-synthesize the interpolator
again. Against release 1.1 three bits joined the list (``s2_k3[12]``, ``s2_k3[13]``,
``s6_high[21]``) and two left it (``s2_k2[11]``, ``s6_low[21]``), so the count is one above 1.1's
418. Which bits of these stages finish inside the proof's effort follows any re-synthesis or layout,
so a bound on the count alone moves by a few points with each build; the lanes' products and the
interpolator's stage registers are the only registers that have rested on random cycles in any
release.

The 418 to 421 points are not proved. The random runs found no difference, but how often they drive
the products with operands that matter was not measured. No full sign-off was run for the rebuilt
layouts, the 1.2 layout after its metal-only change was not checked, and r23's 46,645 was not
reproduced. RTL and synthesis were not changed.
