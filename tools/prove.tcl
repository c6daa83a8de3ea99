# Equivalence of one level's netlist with its RTL, set up by the PROVE_ variables of tools.mk

package require json

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc fail {message} {
  puts stderr "$::top: $message"
  exit 5
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set top $::env(PROVE_TOP)
set rtl $::env(PROVE_RTL)
set netlist $::env(PROVE_NETLIST)
set hints $::env(PROVE_HINTS)
set clocks $::env(PROVE_CLOCKS)
set threads $::env(PROVE_THREADS)
set budget $::env(PROVE_BUDGET_S)
set gatesyn $::env(PROVE_GATESYN)
set eqcheck $::env(PROVE_EQCHECK)
set blackboxes [optional PROVE_BLACKBOXES]
set removed_ports [optional PROVE_REMOVE_PORTS]
set constants [optional PROVE_CONSTANTS]
set alteration [optional PROVE_ALTER]
set settings [optional PROVE_SETTINGS]

source flow/common/kit.tcl
set libs [concat $kit_slow_libs $kit_macro_libs]

# Working folder
# eqcheck refuses a path through a symbolic link and inputs that lie in its
# own folder, so it runs in the resolved folder with its inputs in in/.
file mkdir $::env(PROVE_DIR)
set dir [exec realpath $::env(PROVE_DIR)]
set inputs $dir/in
file delete -force $inputs $dir/report.json $dir/eqcheck.log $dir/run.log $dir/summary.txt
file mkdir $inputs

# Reference
set reference_words [list ref --top $top --threads $threads --ignore-assertions \
  --findings $inputs/findings.txt -o $inputs/ref.v]
foreach lib $libs {
  lappend reference_words --lib $lib
}
foreach module $blackboxes {
  lappend reference_words --blackbox $module
}
foreach port $removed_ports {
  lappend reference_words --remove-port $port
}
if {[catch {exec $gatesyn {*}$reference_words {*}$rtl > $dir/reference.log 2>@1}]} {
  puts stderr [exec tail -n 20 $dir/reference.log]
  fail "the reference was not written"
}

# Findings other than the names in use are shown. The job keeps golden_x
# free, so an x of the RTL can't hide a difference.
set findings {}
foreach line [split [read_text $inputs/findings.txt] \n] {
  set kind [lindex $line 0]
  if {$kind eq "" || $kind in {wire memory module file box}} {
    continue
  }
  if {$kind eq "stop"} {
    fail "the reference stopped: $line"
  }
  if {$kind eq "warning" && [regexp {^warning the output (\S+) is left out$} $line -> port] && $port in $removed_ports} {
    continue
  }
  lappend findings $line
}

# Candidate
# A copy of the netlist without the removed ports, which stay behind as
# plain wires so that the cells that drive them still parse.
set text [read_text $netlist]
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> port_span]} {
  fail "no module $top in $netlist"
}
set ports {}
foreach port [split [string range $text {*}$port_span] ,] {
  set port [string trim $port]
  if {$port ni $removed_ports} {
    lappend ports $port
  }
}
set text [string replace $text {*}$port_span "[join $ports ",\n    "]"]
foreach port $removed_ports {
  if {![regsub -line "^(\\s*)output(\\s+\[^;\]*\\m$port\\s*;)" $text {\1wire\2} text]} {
    fail "the netlist has no output $port"
  }
}

# Alteration for the negative test: the first cell of one master becomes
# another master with the same pins.
if {[llength $alteration]} {
  lassign $alteration from to
  if {![regexp -indices -line "^\\s*($from)\\s+(\\S+)" $text -> master_span name_span]} {
    fail "the netlist has no $from to alter"
  }
  set name [string range $text {*}$name_span]
  set text [string replace $text {*}$master_span $to]
  puts "$top: altered $name from $from to $to"
}
write_text $inputs/candidate.v $text

# Hints
file copy $hints $inputs/hints

# Job
set constant_map [join [lmap {name value} $constants {string cat $name ": " $value}] {, }]
set job [list \
  "input_paths:" \
  "  - [quoted [list in/ref.v in/ref.v.boxes]]" \
  "  - [quoted [list in/candidate.v in/ref.v.boxes]]" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: [quoted $libs]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [quoted $clocks]" \
  "hints: [quoted in/hints]" \
  "threads: $threads" \
  "budget_wall_s: $budget" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'"]
if {[llength $constants]} {
  lappend job "constants: {$constant_map}"
}
foreach {key value} $settings {
  lappend job "$key: $value"
}
write_text $dir/job.yaml "[join $job \n]\n"

# Proof
set start [clock seconds]
set status 0
cd $dir
if {[catch {exec $eqcheck --config job.yaml > run.log 2>@1} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    fail "eqcheck did not run: $message"
  }
  set status [lindex $code 2]
}
set seconds [expr {[clock seconds] - $start}]

# Summary
# The exit is eqcheck's, so only a full proof passes. A run without a
# report fails whatever its exit.
if {![file exists report.json]} {
  puts stderr [exec tail -n 20 run.log]
  fail "eqcheck wrote no report (exit $status)"
}
set report [json::json2dict [read_text report.json]]
set verdict [dict get $report verdict]
if {$status == 0 && $verdict ne "EQUIVALENT"} {
  set status 5
}
set lines [list "$top: $verdict (exit $status) after $seconds s with $threads threads"]
if {$verdict eq "EQUIVALENT"} {
  lappend lines "claim: [dict get $report claim]"
}
foreach line [split [read_text run.log] \n] {
  if {[regexp {\] (diagnosis: .*|Verdict: .*)$} $line -> text] && ![string match "Verdict: EQUIVALENT*" $text]} {
    lappend lines $text
  }
}
foreach finding $findings {
  lappend lines "reference: $finding"
}
write_text summary.txt "[join $lines \n]\n"
puts [join $lines \n]
exit $status
