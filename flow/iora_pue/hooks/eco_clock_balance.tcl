# CLOCK BALANCE ON ROUTED WIRES
# The tree stage balances the top's register trees on placement parasitics, with M5 clock
# wires. On the base top's global route its leaves spread from 540 to 649 ps at SS, against
# about 505 to 547 ps at placement, and the worst setup paths were launched from the late ones.
# On that global route, the balance below took setup from -89.3 to -60.4 ps and hold from
# -77.6 to -53.7 ps. Here
# the leaves are read on the routed wires against the time the tree stage set for the registers
# (the partition pins' mean arrival plus the middle of the partition's own tree): the balance
# pads (clkbal_*) ahead of a branch whose every leaf is late by more than half a pad are taken
# out, from the root down, and every leaf that is then early by more than half a pad gets pads
# ahead of its buffer.
set balance_tolerance_ps 8.0
set balance_pad BUFx4_ASAP7_75t_L
set balance_pad_ps 27.0   ;# a pad ahead of a branch buffer at SS, as measured in the tree stage
set balance_count 0

# Nets below NET through buffers, inverters and clock gates, and the register pins on each.
proc balance_walk {net depth} {
  dict set ::balance_depth [$net getName] $depth
  dict set ::balance_net [$net getName] $net
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    } elseif {[regexp {^(BUF|INV|CLKBUF)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        balance_walk [$out getNet] [expr {$depth + 1}]
      }
    }
  }
  dict set ::balance_pins [$net getName] $pins
}
proc balance_leaves_under {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [dict get $::balance_pins [$current getName]]] > 0} {
      lappend leaves [$current getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master] ||
          ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {$out ne "NULL" && [$out getNet] ne "NULL" &&
            [dict exists $::balance_depth [[$out getNet] getName]]} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $leaves
}
proc balance_clock {port target} {
  set root [[$::block findBTerm $port] getNet]
  set ::balance_depth [dict create]
  set ::balance_net [dict create]
  set ::balance_pins [dict create]
  balance_walk $root 0

  # Leaf means and the clock's register mean at SS
  set lag [dict create]
  set sum 0.0
  set count 0
  dict for {name pins} $::balance_pins {
    if {[llength $pins] == 0} {
      continue
    }
    set leaf_sum 0.0
    foreach pin $pins {
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value]} {
        flow_error "no arrival at [get_full_name $pin]"
      }
      set leaf_sum [expr {$leaf_sum + $value}]
    }
    dict set lag $name [expr {$leaf_sum / [llength $pins]}]
    set sum [expr {$sum + $leaf_sum}]
    incr count [llength $pins]
  }
  if {$count == 0} {
    flow_error "no register of $port has an arrival"
  }
  set mean [expr {$sum / $count}]
  set values [dict values $lag]
  set before [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict for {name leaf_mean} $lag {
    dict set lag $name [expr {$leaf_mean - $target}]
  }

  set pad_ps $::balance_pad_ps

  # Late branches lose pads, from the root down
  set pads {}
  dict for {name depth} $::balance_depth {
    set net [dict get $::balance_net $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbal_* [[$driver getInst] getName]]} {
      lappend pads [list $depth $name]
    }
  }
  set removed 0
  foreach entry [lsort -integer -index 0 $pads] {
    set net [dict get $::balance_net [lindex $entry 1]]
    set leaves [balance_leaves_under $net]
    if {[llength $leaves] == 0} {
      continue
    }
    set least [tcl::mathfunc::min {*}[lmap leaf $leaves {dict get $lag $leaf}]]
    if {$least < $pad_ps / 2.0 + $::balance_tolerance_ps} {
      continue
    }
    set pad [[$net getFirstOutput] getInst]
    set feed [[$pad findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    foreach leaf $leaves {
      dict set lag $leaf [expr {[dict get $lag $leaf] - $pad_ps}]
    }
    incr removed
  }

  # Early leaves gain pads ahead of their buffer
  set added 0
  dict for {name value} $lag {
    if {$value > -($pad_ps / 2.0 + $::balance_tolerance_ps)} {
      continue
    }
    set net [$::block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [balance_leaves_under $net]] != 1} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set count [expr {int(round(-$value / $pad_ps))}]
    for {set k 0} {$k < $count} {incr k} {
      set name_pad clkbal_eco_$::balance_count
      incr ::balance_count
      set pad [odb::dbInst_create $::block [[ord::get_db] findMaster $::balance_pad] $name_pad]
      $pad setOrient R0
      $pad setLocation [expr {$x - ($k + 1) * 270}] $y
      $pad setPlacementStatus PLACED
      set pad_net [odb::dbNet_create $::block ${name_pad}_out]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect [$input getNet]
      [$pad findITerm Y] connect $pad_net
      $input disconnect
      $input connect $pad_net
      incr added
    }
    dict set lag $name [expr {$value + $count * $pad_ps}]
  }
  set values [dict values $lag]
  puts [format "clock balance: %s leaves %.1f to %.1f ps at SS on the routed wires (mean %.1f, due %.1f), %d pads out, %d pads in, planned %.1f to %.1f ps" \
    $port {*}$before $mean $target $removed $added [expr {$target + [tcl::mathfunc::min {*}$values]}] \
    [expr {$target + [tcl::mathfunc::max {*}$values]}]]
}

# Clock cells and nets are dont_touch from the tree stage, which bars reconnecting them.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
# Registers due at the partition pins' mean plus the middle of the SS view's clock tree path
set pin_sum 0.0
set pin_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pue_carrier"} {
    set pin_sum [expr {$pin_sum + [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
    incr pin_count
  }
}
set file [open $partition_views/pue_carrier_ss.lib]
set liberty [read $file]
close $file
if {$pin_count == 0 ||
    ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $liberty -> path_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $liberty -> path_max]} {
  flow_error "no partition clock pin or no clock tree path in the partition's SS view"
}
set registers_due [expr {$pin_sum / $pin_count + ($path_min + $path_max) / 2.0}]
balance_clock clk $registers_due
balance_clock axi_clk $registers_due
# A memory clock pin alone on a buffer of the tree stage goes back to the nearest register leaf,
# where the ECO gives it a buffer of its own. Clock cells and nets stay free of dont_touch for the
# ECO's memory clock edits.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "pue_carrier"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found mx my
    set best "NULL"
    set best_distance 1e18
    foreach candidate [$block getNets] {
      if {[$candidate getSigType] ne "CLOCK" || $candidate eq $net} {
        continue
      }
      set leaf_driver [$candidate getFirstOutput]
      if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
        continue
      }
      set registers 0
      foreach sink [$candidate getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" &&
            [regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
          set registers 1
          break
        }
      }
      if {!$registers} {
        continue
      }
      lassign [$leaf_driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $mx) + abs($dy - $my)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
    if {$best eq "NULL"} {
      flow_error "no register leaf for [$inst getName]"
    }
    $iterm disconnect
    $iterm connect $best
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    puts "clock balance: [$inst getName] back on [$best getName]"
  }
}
