foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)

# The SDC goes in before the SPEF, since a load set after the parasitics is
# timed wrongly until they are read again.
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "read error: $message"
  exit 1
}
if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
  puts "read error: the SDC loads the sign-off helpers for port budgets"
  exit 1
}
read_spef $::env(CHECK_SPEF)

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set count [expr {[string trim $report] eq "" ? 0 : "unparsed"}]
regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count
puts "unconstrained endpoints $count"
puts [string trim $report]

report_worst_slack -max
report_worst_slack -min
