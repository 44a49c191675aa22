source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

# TM2.BR
# SG13G2 Layout Rules, section TopMetal2: beside a line wider than 5 um, TopMetal2 keeps 5 um of
# space over a parallel run of more than 50 um. The kit's deck checks it against a sized copy of the
# layer with shielding, and the copy's edges, which lie on the drawn ones, hide every pair of plain
# wide bars. Here it is the space of the whole layer wherever the gap touches a wide line.
topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
gaps = topmetal2.space(5.0.um, projection_limits(50.001.um, nil))
gaps.interacting(wide).output("TM2.bR", "TopMetal2 space beside a line wider than 5 um, over a run of more than 50 um, is 5 um")
