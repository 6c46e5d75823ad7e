# ===========================================================================
# test_drc_report.tcl - the route ECO's reader of the router's DRC report
# ===========================================================================
# Runs in tclsh: eco_route.tcl defines procedures only. The good report
# must give its two markers, a net name with escaped brackets must keep its
# backslashes, the empty report must give none, and a report with a line
# out of the pattern, one cut inside a record, or no file must stop the
# reader.
source [file join [file dirname [info script]] .. flow scripts eco_route.tcl]
set cases [file join [file dirname [info script]] .. tests cases eco_drc]
set failures 0
proc expect {name condition} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $name"
  } else {
    puts "FAIL  $name"
    incr failures
  }
}
set markers [drc_report_markers $cases/good.rpt]
expect "good report: two markers" {[llength $markers] == 2}
expect "good report: nets of the first" {[lindex $markers 0 1] eq {_045051_ net14831}}
expect "good report: box of the second" {[lindex $markers 1 2] eq {184.999 135.306 185.063 135.324}}
expect "good report: layer of the second" {[lindex $markers 1 3] eq "M3"}
set markers [drc_report_markers $cases/escaped.rpt]
expect "escaped name keeps its backslashes" \
  {[lindex $markers 0 1] eq [list {u_cache.u_tag.g_bank\[1\].u_bank.read_first_record\[6\]} _040385_]}
expect "empty report: no marker" {[llength [drc_report_markers $cases/empty.rpt]] == 0}
foreach bad {bad_line cut missing} {
  expect "$bad report stops the reader" {[catch {drc_report_markers $cases/$bad.rpt}]}
}
if {$failures > 0} {
  puts "DRC REPORT READER FAIL"
  exit 1
}
puts "DRC REPORT READER PASS"
