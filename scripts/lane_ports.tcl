# lane ports by interface, and the hold budgets that the lane's constraints give each
proc port_group {port} {
  switch -regexp -- $port {
    {^ring_} { return ring }
    {^(bin|ret)_} { return west }
    {^scan_(in|out)} { return scan }
    {^clk_core$} { return clock }
    {^in_} { return stream }
    {^init_} { return init }
    {^(rst_n|lane_|error_clear|out_ready)} { return control }
  }
  return east
}

# budgets of the mode: set <interface>_hold in the lane's constraints, 0 where none is set
proc read_budgets {file} {
  if {![file readable $file]} { error "no lane constraints $file" }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set budgets [dict create west 0.0 ring 0.0 scan 0.0 stream 0.0 init 0.0 control 0.0 east 0.0]
  foreach {line name value} [regexp -all -inline -line {^set (west|ring|scan|stream|init|control)_hold (\S+)$} $text] {
    dict set budgets $name $value
  }
  return $budgets
}
