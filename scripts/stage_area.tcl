# standard-cell area at each saved stage, and what each stage added
proc fail {message} {
  puts stderr "stage area failed: $message"
  exit 1
}

set stages [string trim $::env(TRF_AREA_STAGES)]
if {[llength $stages] == 0} {
  fail "TRF_AREA_STAGES is empty"
}

# cell groups by instance name or master
set groups {
  diodes {master *__diode_*}
  clock_tree {name {clkbuf_* clkload* delaybuf* *_clk*_buffer}}
  hold {name hold*}
  repair {name {place* rebuffer* split* clone* wire* max_* sizeup*}}
}

set report [open $::env(TRF_AREA_REPORT) w]
puts $report [format "%-24s %9s %12s %10s %10s %10s %10s %10s" stage cells "area um2" added diodes "clock tree" hold repair]
set previous ""
foreach file $stages {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach group [dict keys $groups] {
    dict set group_area $group 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)} $master_name]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    set name [$inst getName]
    dict for {group rule} $groups {
      lassign $rule kind patterns
      set subject [expr {$kind eq "master" ? $master_name : $name}]
      foreach pattern $patterns {
        if {[string match $pattern $subject]} {
          dict set group_area $group [expr {[dict get $group_area $group] + $cell_area}]
          break
        }
      }
    }
  }
  set added [expr {$previous eq "" ? "-" : [format %+.0f [expr {$area - $previous}]]}]
  puts $report [format "%-24s %9d %12.0f %10s %10.0f %10.0f %10.0f %10.0f" [file rootname [file tail $file]] \
    $cells $area $added [dict get $group_area diodes] [dict get $group_area clock_tree] \
    [dict get $group_area hold] [dict get $group_area repair]]
  set previous $area
  odb::dbDatabase_destroy $db
}
close $report
puts [read [open $::env(TRF_AREA_REPORT)]]
