Global-route overflow
=====================

The r07 layout started detailed routing with 151 tracks over the global router's adjusted
capacity, although detailed routing then finished with no violation. We drew each congestion
report over the die (``flow/congestion_map.py``: macros grey, placement blockages blue, every
gcell edge over capacity red, darker for more tracks over) and removed the overflow at its
causes, judging each change at global route.

.. image:: r09_congestion_r07.png
   :width: 400

Before (r07 build): the overflow sat at the west ends of the two burst-buffer bands, at the
mouths of the south bank gap, in the north band beside its gap, and at the 40 um gap between the
south rows and the keep-out. The router reported no gcell edge short of real tracks in any of
them; each was over the capacity that the layer adjustments keep in reserve.

Causes and fixes
----------------

=====  =====================================================================  ==============
Run    Change                                                                 Tracks over
=====  =====================================================================  ==============
r07    as signed off                                                          151
c1     chains stitched by clock-gate group, before timing-driven placement,    432
       soft blockages at both ends of each burst-buffer band
c2     stitching after timing-driven placement                                192
c3     two columns of cuts in the rail-to-TopMetal1 via stacks                 18
c4     burst-buffer bands 120 um tall                                         56
c5     soft blockage on the strip under the south rows                        18
c6     soft blockages in the gaps of the outer rows                           0
rc1    final RTL, each corner's capacitance in repair (r08); first route       0, then 2
rc2    soft blockage at the east end of the gap between the burst-buffer      1, then 3, then 0
       pairs; a full route after the repair at global route
rel    clock tree on nominal wire values (r10); the release layout            0, then 0
=====  =====================================================================  ==============

From rc1 on, the figure is given for each global route before detailed routing: the first route,
the incremental route after the repair at global route, and (rc2 and rel) the full route that now
follows it.

- **Scan stitching.** Chains that take one clock-gate group at a time (see r10) have longer hops
  between groups. Stitched before the timing-driven placement, those hops pulled lane cells out
  past the south rows (c1). The chains are now stitched after it (c2).
- **Rail via stacks.** Each Metal1 rail meets every TopMetal1 strap in a via stack through Metal2
  to Metal5. With the cuts filling the strap's 6 um width, these stacks, one every row, closed the
  vertical tracks under a tenth of the core. Two columns of cuts (``rail_via_columns``) raised the
  global router's Metal2 capacity from 886,375 to 1,023,274 tracks and Metal4's from 1,395,342 to
  1,611,279 (c3). A rail carries a few microamperes into each stack, so the drop over two cuts is
  negligible; sign-off's IR figure of the release run confirms it.
- **Burst-buffer bands.** The band between a pair of burst buffers carries the wrapper's wires out
  to the Farrow and the sample port; at 100 um its west end stayed two tracks short in each gcell
  (c3). At 120 um it clears (c4). The taller stack moved other cells, which is why c4 read more.
- **South strip.** The strip between the south rows and the core's south edge, meant for the SPI
  and test control, held about 7,000 of the lanes' cells. Their wires to the centre crowded the
  40 um gap beside the keep-out and the south bank gap. A soft blockage from the rows' west end to
  the keep-out leaves the strip to the south pads' logic at its west end (c5).
- **Repair at global route.** The incremental route after that repair moves only the nets that
  repair touched; in rc1 and rc2 it left two and three gcell edges a track over, all with free
  tracks. A full global route after it gives the other nets room and leaves none (rc2). The east
  end of the gap between the two burst-buffer pairs, the tightest spot of rc1's first route, is
  kept clear of logic like the band mouths.
- **Outer gaps.** The gaps between the banks of the outer rows open onto the core's edge; the
  north one held 605 cells, 464 of them the equalizer's control, and the south one 245, mostly
  lane cells. Their wires ran down through the band and the inner gap. The last overflow sat at the
  edges of those gaps. Soft blockages there clear it (c6).

Runs c1 to c6 were trial layouts of the RTL before its last two changes (r11, r12); rc1, rc2 and
rel are layouts of the final RTL. The release layout, drawn the same way, has nothing left over
capacity, and detailed routing ends with 0 violations:

.. image:: r09_congestion_final.png
   :width: 400

The release run records its own figures (runs/r15_release.rst).
