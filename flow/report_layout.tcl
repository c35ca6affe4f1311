# ----------------------------------------------------------------------------
# report_layout.tcl  Timing and congestion of a placed design
# ----------------------------------------------------------------------------

set out $::env(REPORT_DIR)
file mkdir $out

define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_AFTER_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_lane\[[0-9]+\]|u_[a-z_]+|g_[a-z_]+\[[0-9]+\])} $name -> unit]} {
    return $unit
  }
  return top
}

# Endpoints within 50 ps of failing, by the unit that holds them
proc endpoints_by_unit {delay corner file} {
  report_checks -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 50 -format end > $file
  set units [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[catch {llength $line}] || [llength $line] < 4} continue
    set numbers [lsearch -all -inline -regexp $line {^-?[0-9]+\.[0-9]+$}]
    if {[llength $numbers] < 3} continue
    set endpoint [lindex [split [lindex $line 0] /] 0]
    set slack [lindex $numbers end]
    set unit [unit_of $endpoint]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0.0 0.0]
    }
    lassign [dict get $units $unit] count total worst
    dict set units $unit [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
  }
  close $stream
  puts [format "%-22s %8s %14s %10s" "Unit ($delay, $corner)" endpoints "sum slack (ps)" "WNS (ps)"]
  dict for {unit figures} $units {
    lassign $figures count total worst
    puts [format "%-22s %8d %14.1f %10.1f" $unit $count $total $worst]
  }
}

foreach corner {slow fast} {
  foreach delay {max min} {
    puts "Worst $delay slack at $corner"
    report_checks -path_delay $delay -scenes $corner -format slack_only
  }
}
report_tns -max
report_tns -min

endpoints_by_unit max slow $out/setup_endpoints.txt
endpoints_by_unit min fast $out/hold_endpoints.txt

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} > $out/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 > $out/hold_paths.txt

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M1-M7 0.25
set_routing_layers -signal M1-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

# Overflowing gcells, by the unit with the most registers in the 10 um
# square around each. Only registers keep the name of their unit.
set block [ord::get_db_block]
set bin [ord::microns_to_dbu 10.0]
set owners [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq "top"} continue
  lassign [$inst getLocation] x y
  dict incr owners "[expr {$x / $bin}],[expr {$y / $bin}],$unit"
}
set busiest [dict create]
dict for {key count} $owners {
  lassign [split $key ,] bx by unit
  set square "$bx,$by"
  if {![dict exists $busiest $square] || [lindex [dict get $busiest $square] 1] < $count} {
    dict set busiest $square [list $unit $count]
  }
}

set overflow [dict create]
set stream [open $out/congestion.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
    set excess $tracks
  } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
    set square "[expr {[ord::microns_to_dbu $x] / $bin}],[expr {[ord::microns_to_dbu $y] / $bin}]"
    set unit [expr {[dict exists $busiest $square] ? [lindex [dict get $busiest $square] 0] : "macro"}]
    dict incr overflow $unit $excess
  }
}
close $stream
puts [format "%-22s %16s" Unit "overflow (tracks)"]
dict for {unit tracks} $overflow {
  puts [format "%-22s %16d" $unit $tracks]
}
