# Scan chains
# The flops are cut into four strips of equal count from west to east, one
# chain a strip. A chain enters at the north end of its strip, snakes south
# through the strip's west half in bands, and comes back north through the
# east half, so both of its ends lie near its pins on the north edge. Each
# stage inverts (QN to SI), which the shift test allows for.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set band_height [expr {int(5.4 * $dbu)}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Snake order of a set of {x y inst} entries, by bands of band_height,
# going south when south is 1 and north otherwise.
proc snake {entries band_height south} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 1] / $band_height}] $entry
  }
  set band_keys [lsort -integer [dict keys $bands]]
  if {$south} {
    set band_keys [lreverse $band_keys]
  }
  set order {}
  set eastward 1
  foreach key $band_keys {
    set band [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastward [expr {!$eastward}]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] $band_height 1] \
    [snake [lrange $strip $half end] $band_height 0]]

  # Chain input
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Chain output
  # The RTL ties scan_out low; the tie is dropped once nothing else reads it.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set readers 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain $chain: [llength $order] flops"
}
