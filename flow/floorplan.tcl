source flow/settings.tcl
set_thread_count $threads

# READ DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bondpad_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# DIE AND CORE
set core_low $core_margin
set core_high [expr {$core_margin + $core_side}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_low $core_low $core_high $core_high]

# Horizontal tracks start from the first row, so the cells' pins sit on them.
set track_offset_y [expr {fmod($core_low, $track_pitch_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset $track_offset_y -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

proc find_signal_pad {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm == "NULL"} {
    error "port $port is not in the netlist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "pad"} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad cell"
}

# Supply pads are interchangeable, but one whose name gives an edge goes to that edge first.
set supply_pads [dict create]
foreach {supply master} $supply_pad_masters {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend names [$inst getName]
    }
  }
  dict set supply_pads $supply [lsort -dictionary $names]
}

proc take_supply_pad {supply edge} {
  set remaining [dict get $::supply_pads $supply]
  if {$remaining == {}} {
    error "no $supply pad left for the $edge edge"
  }
  set index [lsearch -glob $remaining *$edge*]
  if {$index < 0} {
    set index 0
  }
  dict set ::supply_pads $supply [lreplace $remaining $index $index]
  return [lindex $remaining $index]
}

set row_length [expr {$die_side - 2 * ($io_offset + $pad_depth)}]
set row_start [expr {$io_offset + $pad_depth}]
set pad_width [expr {[[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth] / double($dbu)}]
set placed_pads {}
foreach {edge row} {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH} {
  foreach group $pad_groups($edge) {
    lassign $group from to pads
    if {$to == "end"} {
      set to $row_length
    }
    set pitch [expr {($to - $from) / [llength $pads]}]
    if {$pitch < $pad_width + 2.0} {
      error "pads of the $edge edge do not fit between $from and $to um"
    }
    set index 0
    foreach pad $pads {
      if {[dict exists $supply_pads $pad]} {
        set name [take_supply_pad $pad $edge]
      } else {
        set name [[find_signal_pad $pad] getName]
      }
      set centre [expr {$row_start + $from + ($index + 0.5) * $pitch}]
      place_pad -row $row -location [expr {round($centre - $pad_width / 2)}] $name
      lappend placed_pads $name
      incr index
    }
  }
}
dict for {supply remaining} $supply_pads {
  if {$remaining != {}} {
    error "$supply pads not placed: $remaining"
  }
}

place_corners $corner_master

# Every gap between pads gets at least one filler, because some supply pads break the kit's
# rules where they abut another pad.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

place_bondpad -bond $bondpad_master -offset [list [expr {($pad_width - $bondpad_size) / 2}] [expr {-$bondpad_size}]] $placed_pads
remove_io_rows

# Signal ports sit on the bond pads' Metal5, which the pad's via stack joins to its TopMetal2
# opening, because signals stay on Metal1 to Metal5. Supply ports keep TopMetal2.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set rects {}
    foreach box [$bpin getBoxes] {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    foreach rect $rects {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $port_layer {*}$rect
      $pin setPlacementStatus "FIRM"
    }
  }
}

# MACROS
proc channel_and_bank {name fallback} {
  set channel ""
  set bank ""
  regexp -nocase $::channel_pattern $name -> channel
  regexp -nocase $::bank_pattern $name -> bank
  if {$channel == ""} {
    set channel [lindex $fallback 0]
  }
  if {$bank == ""} {
    set bank [lindex $fallback 1]
  }
  return [list $channel [string tolower $bank]]
}

proc macros_of {master} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set tap_store {}
set index 0
foreach name [macros_of $tap_store_master] {
  set fallback [list [expr {$index / 2}] [lindex {a b} [expr {$index % 2}]]]
  dict set tap_store [channel_and_bank $name $fallback] $name
  incr index
}
if {[dict size $tap_store] != 8} {
  error "expected eight $tap_store_master macros in four channels and two banks, found [dict keys $tap_store]"
}

set burst_buffers {}
set index 0
foreach name [macros_of $burst_buffer_master] {
  dict set burst_buffers [lindex [channel_and_bank $name [list $index a]] 0] $name
  incr index
}
if {[dict size $burst_buffers] != 4} {
  error "expected four $burst_buffer_master macros, one a channel, found [dict keys $burst_buffers]"
}

set tap_master [[ord::get_db] findMaster $tap_store_master]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set tap_height [expr {[$tap_master getHeight] / double($dbu)}]
set row_width [expr {2 * $tap_width + $bank_gap}]
set row_east [expr {$core_high - $keepout_size - $keepout_gap}]
set row_west [expr {$row_east - $row_width}]
if {$row_west < $core_low + $macro_halo} {
  error "tap-store rows do not fit west of the keep-out"
}

# Channel 0 (pins down) over channel 1 (pins up) at the north edge, channel 2 over channel 3
# at the south, each pair facing its band.
set row_y(0) [expr {$core_high - $tap_height}]
set row_y(1) [expr {$row_y(0) - $pair_band - $tap_height}]
set row_y(3) [expr {$core_low + $south_row_lift}]
set row_y(2) [expr {$row_y(3) + $tap_height + $pair_band}]
set row_orient {0 R0 1 MX 2 R0 3 MX}
foreach channel {0 1 2 3} {
  foreach bank {a b} x [list $row_west [expr {$row_west + $tap_width + $bank_gap}]] {
    place_macro -macro_name [dict get $tap_store [list $channel $bank]] \
      -location [list $x $row_y($channel)] -orientation [dict get $row_orient $channel] -exact
  }
}

set buffer_master [[ord::get_db] findMaster $burst_buffer_master]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set centre_low [expr {$row_y(2) + $tap_height}]
set centre_high $row_y(1)
set stack_height [expr {4 * $buffer_height + 2 * $buffer_band + $buffer_pair_gap}]
set stack_low [expr {($centre_low + $centre_high - $stack_height) / 2}]
set buffer_x [expr {$core_low + $buffer_west_strip}]
set buffer_y(3) $stack_low
set buffer_y(2) [expr {$buffer_y(3) + $buffer_height + $buffer_band}]
set buffer_y(1) [expr {$buffer_y(2) + $buffer_height + $buffer_pair_gap}]
set buffer_y(0) [expr {$buffer_y(1) + $buffer_height + $buffer_band}]
foreach channel {0 1 2 3} {
  place_macro -macro_name [dict get $burst_buffers $channel] \
    -location [list $buffer_x $buffer_y($channel)] -orientation [dict get $row_orient $channel] -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# READ REGISTERS
# The cells of each macro's wrapper (read register, test bypass and BIST collar) are held to a
# strip in front of the macro's pins. Left free, the placer pulls the read registers towards
# their loads in the centre and the read path crosses the macro. The strips leave the middle of
# each band free for repair buffers and the tap store's own registers.
proc hold_wrapper {macro depth} {
  set name [$macro getName]
  set cut [expr {max([string last . $name], [string last / $name])}]
  if {$cut < 0} {
    error "$name has no wrapper in its instance path"
  }
  set prefix [string range $name 0 $cut]
  set box [$macro getBBox]
  set reach [expr {round($depth * $::dbu)}]
  if {[$macro getOrient] == "MX"} {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
  } else {
    set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
  }
  set region [odb::dbRegion_create $::block "${name}_pins"]
  odb::dbBox_create $region {*}$strip
  set group [odb::dbGroup_create $region "${name}_wrapper"]
  set members 0
  foreach inst [$::block getInsts] {
    if {$inst != $macro && [string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  puts "[$macro getName]: $members wrapper cells held in front of its pins"
}

foreach name [dict values $tap_store] {
  hold_wrapper [$block findInst $name] $wrapper_depth
}
foreach name [dict values $burst_buffers] {
  hold_wrapper [$block findInst $name] [expr {$buffer_band / 2}]
}

# KEEP-OUT
set keepout [list [um [expr {$core_high - $keepout_size}]] [um $core_low] [um $core_high] [um [expr {$core_low + $keepout_size}]]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# ROWS
proc clear_rows {x1 y1 x2 y2} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set last_x [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $origin_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$origin_x + (($x2 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($last_x - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# No row, and so no cell or rail, reaches into the keep-out.
clear_rows {*}$keepout

# The bank gaps of the inner rows carry the wires between each band and the centre. They get no
# rows, so neither cells nor the rails' via stacks take their tracks.
foreach channel {1 2} {
  set west [[$block findInst [dict get $tap_store [list $channel a]]] getBBox]
  set east [[$block findInst [dict get $tap_store [list $channel b]]] getBBox]
  clear_rows [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}

# GAP MOUTHS
# The band is kept clear across the gap's width, the centre side a little wider. The blockages
# are soft, so repair and tree buffers may still go there.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

set margin [um $mouth_margin]
set depth [um $mouth_depth]
foreach channel {1 2} {
  set west [[$block findInst [dict get $tap_store [list $channel a]]] getBBox]
  set east [[$block findInst [dict get $tap_store [list $channel b]]] getBBox]
  if {[dict get $row_orient $channel] == "MX"} {
    set band_low [$west yMax]
    set band_high [expr {[$west yMax] + [um $pair_band]}]
    set centre_low [expr {[$west yMin] - $depth}]
    set centre_high [$west yMin]
  } else {
    set band_low [expr {[$west yMin] - [um $pair_band]}]
    set band_high [$west yMin]
    set centre_low [$west yMax]
    set centre_high [expr {[$west yMax] + $depth}]
  }
  soft_blockage [$west xMax] $band_low [$east xMin] $band_high
  soft_blockage [expr {[$west xMax] - $margin}] $centre_low [expr {[$east xMin] + $margin}] $centre_high

  # The wires from the far ends of the wrapper strips run along the middle of the band to the gap.
  set strip [um $wrapper_depth]
  soft_blockage [$west xMin] [expr {$band_low + $strip}] [$east xMax] [expr {$band_high - $strip}]
}

# BURST-BUFFER BAND MOUTHS
# The wires of the wrapper strips between a pair of burst buffers leave the band at both ends,
# west to the sample port and east to the Farrow. Logic packed against the ends left global routing
# two tracks short in each gcell there, so a soft blockage in front of each end keeps room for the
# wires to turn.
foreach pair {{0 1} {2 3}} {
  set boxes [lmap channel $pair {[$block findInst [dict get $burst_buffers $channel]] getBBox}]
  set band_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]
  set band_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]
  set west [[lindex $boxes 0] xMin]
  set east [[lindex $boxes 0] xMax]
  soft_blockage [um $core_low] [expr {$band_low - $margin / 2}] $west [expr {$band_high + $margin / 2}]
  soft_blockage $east [expr {$band_low - $margin / 2}] [expr {$east + $depth}] [expr {$band_high + $margin / 2}]
}

# The gap between the two pairs carries wires east to the Farrow as well, and the repair at global
# route left two gcells at its east end a track over, so that end is kept clear too.
set upper [[$block findInst [dict get $burst_buffers 1]] getBBox]
set lower [[$block findInst [dict get $burst_buffers 2]] getBBox]
soft_blockage [$upper xMax] [expr {[$lower yMax] - $margin / 2}] [expr {[$upper xMax] + $depth}] \
  [expr {[$upper yMin] + $margin / 2}]

# SOUTH STRIP
# The strip between the south rows and the core's south edge serves the SPI and test control at the
# south pads, which sit at its west end. Left open under the rows, it took about 7,000 of the lanes'
# cells, whose wires then crowded the bank gap and the gap beside the keep-out on their way to the
# centre. It is blocked from the west end of the rows to the keep-out.
set south_west [[$block findInst [dict get $tap_store [list 3 a]]] getBBox]
soft_blockage [$south_west xMin] [um $core_low] [um [expr {$core_high - $keepout_size}]] [$south_west yMin]

# OUTER GAPS
# The gaps between the banks of the outer rows open onto the core's edge. Logic placed there (600
# cells in the north one, most of them the equalizer's control) reaches the centre only through
# the band and the inner gap, and crowded both, so they are blocked as well.
foreach channel {0 3} {
  set west [[$block findInst [dict get $tap_store [list $channel a]]] getBBox]
  set east [[$block findInst [dict get $tap_store [list $channel b]]] getBBox]
  soft_blockage [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}

# Row pieces narrower than a macro gap are dropped, since no strap of full width reaches them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $keepout_gap

write_db $results/1_1_floorplan.odb
write_def $results/1_1_floorplan.def
