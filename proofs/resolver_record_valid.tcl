yosys -import

# the log of one yosys command, as text
proc report {args} {
  set channel [file tempfile path]
  close $channel
  tee -q -o $path {*}$args
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  return $text
}

read_slang $::env(PROOF_REFERENCE) --top lane_bit_resolver
yosys rename lane_bit_resolver reference
read_slang $::env(PROOF_MUTANT) --top lane_bit_resolver
yosys rename lane_bit_resolver mutant
yosys proc
opt_clean
design -save copies

# Every signal of one name is paired but record_done, which differs while record_valid is 0.
set blacklist [file tempfile blacklist_path]
puts $blacklist record_done
close $blacklist
equiv_make -blacklist $blacklist_path reference mutant equiv
file delete $blacklist_path
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5

set text [report equiv_status equiv]
if {![regexp {Found (\d+) \$equiv cells} $text -> points]} {
  error "resolver_record_valid: no equiv_status line"
}
set unproven 0
regexp {(\d+) are unproven} $text -> unproven

# an unproven point is looked for at the ports, from a start of zeros with every input free
if {$unproven == 0} {
  puts "resolver_record_valid: PROVED, $points of $points points"
} else {
  design -load copies
  miter -equiv -flatten -make_assert reference mutant miter
  hierarchy -top miter
  set text [report sat -prove-asserts -set-init-zero -seq 10 -show-ports miter]
  if {[regexp {model found: FAIL} $text]} {
    puts "resolver_record_valid: DIFFERENCE, at the ports within 10 cycles, $unproven of $points points unproven"
  } else {
    puts "resolver_record_valid: UNDECIDED, $unproven of $points points unproven and no difference within 10 cycles"
  }
}
