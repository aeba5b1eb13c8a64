read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set output_dir $::env(SCAN_OUT_DIR)
file mkdir $output_dir

# lane chains, from the trace of the lane
set lane_chains [dict create]
if {[info exists ::env(SCAN_LANE_CHAINS)] && $::env(SCAN_LANE_CHAINS) ne ""} {
  set file [open $::env(SCAN_LANE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 4} {
      lassign $line bit length inversions
      dict set lane_chains $bit [list $length $inversions]
    }
  }
  close $file
}

# The stops that a shift reaches from a net through buffers, delay cells and inverters are the SI pins of scan
# flops, the scan inputs of lanes and the scan output ports. A chain must have exactly one.
proc next_stops {net inversions} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend stops [list port $bit $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin eq "SI"} {
      lappend stops [list flop $inst $inversions]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend stops [list lane [list $inst $bit] $inversions]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      lappend stops {*}[next_stops [[$inst findITerm Y] getNet] $inversions]
    } elseif {[string match INV* $master_name]} {
      lappend stops {*}[next_stops [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  return $stops
}

# one chain: its flops in shift order, its stages and its inversions
proc trace_chain {bit} {
  global lane_chains
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_in\[$bit\] has no net"
  }
  set net [$bterm getNet]
  set flops {}
  set length 0
  set inversions 0
  while {1} {
    set stops [next_stops $net 0]
    if {[llength $stops] == 0} {
      error "chain $bit stops after $length stages on net [$net getName]"
    }
    if {[llength $stops] > 1} {
      error "chain $bit forks after $length stages on net [$net getName]"
    }
    lassign [lindex $stops 0] kind target added
    incr inversions $added
    switch $kind {
      port {
        if {$target != $bit} {
          error "chain from scan_in\[$bit\] ends at scan_out\[$target\]"
        }
        return [list $flops $length $inversions]
      }
      flop {
        lappend flops $target
        incr length
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
          error "chain $bit stops at [$target getName], whose QN is open"
        }
      }
      lane {
        lassign $target inst lane_bit
        if {![dict exists $lane_chains $lane_bit]} {
          error "chain $bit enters [$inst getName] but no trace of lane chain $lane_bit was given"
        }
        lassign [dict get $lane_chains $lane_bit] lane_length lane_inversions
        incr length $lane_length
        incr inversions $lane_inversions
        set net [[$inst findITerm "scan_out\[$lane_bit\]"] getNet]
        if {$net eq "NULL"} {
          error "chain $bit stops at scan_out\[$lane_bit\] of [$inst getName]"
        }
      }
    }
  }
}

proc trace_all {bits} {
  set block [ord::get_db_block]
  set traces [dict create]
  set on_chain [dict create]
  foreach bit $bits {
    set trace [trace_chain $bit]
    foreach flop [lindex $trace 0] {
      if {[dict exists $on_chain [$flop getName]]} {
        error "[$flop getName] is on chains [dict get $on_chain [$flop getName]] and $bit"
      }
      dict set on_chain [$flop getName] $bit
    }
    dict set traces $bit $trace
  }
  # a chain closed on itself leaves flops that no chain reaches
  set missing 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      incr missing
      set example [$inst getName]
    }
  }
  if {$missing} {
    error "$missing scan flops are on no traced chain, such as $example"
  }
  return $traces
}

set bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { lappend bits $bit }
}
set bits [lsort -integer $bits]
if {[info exists ::env(SCAN_BITS)] && $::env(SCAN_BITS) ne ""} {
  set bits $::env(SCAN_BITS)
}
if {![llength $bits]} {
  puts "scan_shift: FAIL no scan_in ports in $::env(SCAN_ODB)"
  exit 1
}

# damage for the failing cases
set damage [expr {[info exists ::env(SCAN_DAMAGE)] ? $::env(SCAN_DAMAGE) : "none"}]
if {$damage ne "none"} {
  if {[catch {trace_all $bits} traces]} {
    puts "scan_shift: FAIL before damage, $traces"
    exit 1
  }
  switch $damage {
    swap {
      set flops [lindex [dict get $traces [lindex $bits 0]] 0]
      set first [[lindex $flops 10] findITerm SI]
      set second [[lindex $flops 20] findITerm SI]
      set first_net [$first getNet]
      set second_net [$second getNet]
      $first disconnect
      $second disconnect
      $first connect $second_net
      $second connect $first_net
      puts "scan_shift: damage swaps the scan inputs of flops 10 and 20 of chain [lindex $bits 0]"
    }
    enable {
      set flop [lindex [lindex [dict get $traces [lindex $bits end]] 0] 30]
      [$flop findITerm SE] disconnect
      puts "scan_shift: damage opens the scan enable of [$flop getName], flop 30 of chain [lindex $bits end]"
    }
    default {
      puts "scan_shift: FAIL unknown damage $damage"
      exit 1
    }
  }
}

write_verilog $output_dir/netlist.v

if {[catch {trace_all $bits} traces]} {
  puts "scan_shift: FAIL $traces"
  exit 1
}

# trace for the testbench and for the top
set chain_file [open $output_dir/chains.txt w]
set include_file [open $output_dir/chains.vh w]
set index 0
foreach bit $bits {
  lassign [dict get $traces $bit] flops length inversions
  puts $chain_file "$bit $length $inversions [llength $flops]"
  puts $include_file "chain_bit\[$index\] = $bit; chain_length\[$index\] = $length; chain_inverted\[$index\] = [expr {$inversions % 2}];"
  puts "scan_shift: chain $bit has $length stages ([llength $flops] flops at this level) and $inversions inversions"
  incr index
}
puts $include_file "chain_count = $index;"
close $chain_file
close $include_file
