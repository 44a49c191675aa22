# PAD NETS
# A net from a port to its pad consists of the bond pad's and the pad pin's shapes alone. Sign-off's
# extraction leaves these nets out, so a port sees the pad pins' capacitance and nothing more. The
# router's extraction reads about 1.6 pF on each from those shapes, which made every input pad
# 1.5 ns slower than at sign-off. After each extraction the flow takes their wire capacitance off
# again, and the hand-off SPEF leaves them out.
proc pad_net_names {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

# Copies a SPEF without the nets that join a port.
proc drop_pad_nets {input output} {
  set source [open $input]
  set target [open $output w]
  set net {}
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net [list $line]
      set port 0
      continue
    }
    if {$net == {}} {
      puts $target $line
      continue
    }
    lappend net $line
    if {[string match {\*P *} $line]} {
      set port 1
    }
    if {[string match {\*END*} $line]} {
      if {$port} {
        incr dropped
      } else {
        puts $target [join $net "\n"]
      }
      set net {}
    }
  }
  close $source
  close $target
  puts "$dropped nets between ports and pads left out of $output"
}

# Rereads the pad nets of the last extraction with their resistance only.
proc clear_pad_nets {file} {
  set nets [lmap name [pad_net_names] {get_nets [string map {[ \\[ ] \\]} $name]}]
  write_spef -nets $nets $file.full
  set input [open $file.full]
  set output [open $file w]
  set in_cap 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line -> name]} {
      set line "*D_NET $name 0"
    } elseif {[string match {\*CAP*} $line]} {
      set in_cap 1
      continue
    } elseif {[string match {\*RES*} $line] || [string match {\*END*} $line]} {
      set in_cap 0
    } elseif {$in_cap} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $file.full
  read_spef $file
}
