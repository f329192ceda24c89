set netlist $::env(TRF_HANDOFF_NETLIST)
lassign $::env(TRF_HANDOFF_EXPECT) instances ports

foreach file $::env(TRF_HANDOFF_LIBERTY) {
  read_liberty $file
}
read_verilog $netlist

# Taps and fill have no timing view, so only the netlist with supplies may
# hold black boxes, and only of cells without signal pins.
if {$::env(TRF_HANDOFF_SUPPLIES)} {
  link_design trf
} else {
  link_design -no_black_boxes trf
}

set failures 0
set found [llength [get_cells *]]
set black_boxes 0
set with_signals {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    incr black_boxes
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin name] ni {VPWR VGND VPB VNB}} {
        lappend with_signals [get_full_name $cell]
        break
      }
    }
  }
}
set found_ports [llength [get_ports *]]
set supply_ports [llength [get_ports -quiet {VPWR VGND}]]
set expected_supplies [expr {$::env(TRF_HANDOFF_SUPPLIES) ? 2 : 0}]

foreach {name ok detail} [list \
  instances [expr {$found == $instances}] "$found instances, $instances in the database" \
  ports [expr {$found_ports == $ports + $expected_supplies}] "$found_ports ports, $supply_ports of them supplies" \
  supplies [expr {$supply_ports == $expected_supplies}] "$supply_ports supply ports, $expected_supplies expected" \
  black_boxes [expr {$with_signals eq ""}] "$black_boxes without a timing view, [llength $with_signals] of them with signal pins"] {
  if {$ok} {
    puts "PASS netlist/[file tail $netlist]/$name: $detail"
  } else {
    puts "FAIL netlist/[file tail $netlist]/$name: $detail"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
