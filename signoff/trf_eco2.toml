include = ["signoff/trf.limits.toml", "signoff/trf.feeds.toml"]
design = "$eco_build/eco2/design.json"
patience = 3

# eco_build holds the patched copy that make eco2-src writes. start is the flow variant of the
# database that the ECO is taken on, the near-wire revision's, so that the goals count only this
# ECO's own cells.
[vars]
eco_build = "build/eco"
flow_build = "build/flow"
start = "eco1"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow_build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[files]
synth = "$flow_build/results/sky130hd/trf/eco2/1_2_yosys.v"
odb = "$flow_build/results/sky130hd/trf/eco2/6_final.odb"
gds = "$flow_build/results/sky130hd/trf/eco2/6_final.gds"

[frozen]
start = "$flow_build/results/sky130hd/trf/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
except = ["config_registers/cfg_chi2_*", "formatter/record_quality*", "record_fifo/*entry_bits*116*", "link_port.link_data[7]$_DFFE_PP_"]
reason = "the chi-square limit, its flag, the formatter's flag register, the record FIFO's new column and the link port's new flop for bit 7 of the first beat (the quality flag's place, which the base holds in a constant flop of another name) are the revision's new flops, which join existing clock leaves; the link port's entry is the one instance as the check prints it, since only * is a wildcard in these names; met5 and via4 carry only the power grid's straps and their joins to met4"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

[[mutants.keep]]
module = "trf_clock_gate"
reason = "unchanged by the revisions, its mutants are drawn in the base configuration"

[[mutants.keep]]
module = "trf_sync"
reason = "unchanged by the revisions, its mutants are drawn in the base configuration"

[[mutants.keep]]
module = "trf_reset_sync"
reason = "unchanged by the revisions, its mutants are drawn in the base configuration"

[[mutants.keep]]
module = "trf_sram"
reason = "unchanged by the revisions, its mutants are drawn in the base configuration"

[[mutants.keep]]
module = "trf_input"
reason = "unchanged by the revisions, its mutants are drawn in the base configuration"

[[mutants.keep]]
module = "trf_ingest"
reason = "unchanged by the revisions, its mutants are drawn in the base configuration"

[[mutants.keep]]
module = "trf_hit_store"
reason = "unchanged by the revisions, its mutants are drawn in the base configuration"

[[mutants.keep]]
module = "trf_engine"
reason = "its near-wire change is judged in the trf_eco1 configuration"

[[mutants.keep]]
module = "trf_scheduler"
reason = "unchanged by the revisions, its mutants are drawn in the base configuration"

[[mutants.keep]]
module = "trf_rt_table"
reason = "unchanged by the revisions, its mutants are drawn in the base configuration"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and the chains are stitched in the layout"

[[crossing]]
scheme = "synchroniser"
from = ["*write_gray", "*flush_request"]
reason = "record FIFO write pointer (Gray) and flush request, from clk into link_clk synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["*read_gray", "*flush_ack"]
reason = "record FIFO read pointer (Gray) and flush acknowledgement, from link_clk into clk synchronizers"

[[crossing]]
scheme = "reset"
from = ["link_reset_sync.reset_stage3"]
modes = ["func"]
reason = "the synchronized link reset, carried to the FIFO's write side through a clk synchronizer so that a link reset alone empties the FIFO"

[[crossing]]
scheme = "qualified"
from = ["*entry_bits"]
reason = "FIFO words, written in clk and read in link_clk only under the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "link_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the pins are test inputs timed against the shift clock"

[[timing.macro_pin]]
name = ["*macro/addr0*", "*macro/addr1*", "*macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell meets at the slow corner, so these pins are held to the SDC's limit"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch between the clk and link_clk parts of scan chain 5"

[power]
mode = "func"
workload = "test=workload"
