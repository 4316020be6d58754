# ===========================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ===========================================================================

# The clock port behind a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input ""
    foreach candidate {CLK A} {
      set found [$inst findITerm $candidate]
      if {$found ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine through bands of rows, from the spine edge upwards
proc order_by_location {flops band} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round($band * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $step}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc order_by_name {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# After the tree: flops grouped by their clock leaf net, so that a hop
# between neighbours sees no skew. Leaves follow in serpentine order of
# their first flop, and the flops of a leaf by location.
proc order_by_leaf {flops band} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set heads {}
  set members {}
  dict for {leaf group} $groups {
    set ordered [order_by_location $group $band]
    lappend heads [lindex $ordered 0]
    dict set members [[lindex $ordered 0] getName] $ordered
  }
  set result {}
  foreach head [order_by_location $heads [expr {4 * $band}]] {
    lappend result {*}[dict get $members [$head getName]]
  }
  return $result
}

# A synchronizer's first stage is followed by its own second stage, so that
# it feeds nothing but that stage.
proc keep_synchronizers_together {flops} {
  set second {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*)stage2(.*)$} $name -> head tail]} {
      dict set second "${head}stage1$tail" $inst
    }
  }
  set ordered {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {stage2} $name]} continue
    lappend ordered $inst
    if {[dict exists $second $name]} {
      lappend ordered [dict get $second $name]
    }
  }
  return $ordered
}

# chains: clock port and chain index, for example {clk 0 ring_clk 1}
proc scan_stitch {chains ordering {band 5.4}} {
  set block [ord::get_db_block]

  set members {}
  foreach inst [scan_flops] {
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $chains $source]} {
      error "[$inst getName] is clocked from '$source', which has no chain"
    }
    dict lappend members [dict get $chains $source] $inst
  }

  dict for {source chain} $chains {
    if {![dict exists $members $chain]} {
      error "chain $chain ($source) has no flops"
    }
    set flops [dict get $members $chain]
    switch $ordering {
      location { set flops [order_by_location $flops $band] }
      leaf     { set flops [order_by_leaf $flops $band] }
      default  { set flops [order_by_name $flops] }
    }
    set flops [keep_synchronizers_together $flops]

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
        $output connect $previous
      }
    }

    # The RTL ties scan_out low; the last flop drives it instead
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [$tied getBTermCount] == 0 && [$tied getITermCount] <= 1} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[llength [[$tie getMaster] getMTerms]] <= 3} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tied
    } elseif {$tied ne "NULL" && [$tied getName] eq [$scan_out getName]} {
      # A restitched chain leaves the port's old net inside, and write_verilog
      # would join it to the port by name, giving the port two drivers
      $tied rename "scan_chain${chain}_link"
    }
    puts "Scan chain $chain ($source): [llength $flops] flops"
  }
}
