# Release 1.1: the rounding-offset ECO on the final layout of release 1.0. The limits are the
# locked ones, unchanged. The frozen table starts from release 1.0's final DEF and lists the
# start cells that the ECO removes.
include = ["signoff/trq.limits.toml", "eco/frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/trq.v"
def = "build/eco/flow/11_final.def"
gds = "build/eco/flow/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trq_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.wr_gray", "u_in_fifo.rd_gray", "u_in_fifo.rd_rst"]
reason = "FIFO pointers cross in Gray code, and the read-side reset reaches the write side through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.entry[*].word"]
reason = "FIFO entries are read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n", "in_rst_n"]
modes = ["func"]
reason = "outside resets, asserted and released at any time, sampled by the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "in_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizers while the chains shift, and the tester holds both resets inactive"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the RTL ties scan_out low"

# each transform on 32x32 luma and 16x16 chroma (design review R4)
[[goal]]
figure = "bench_transform_rate"
min = 1.9

# The inverse transform's odd operand choice has a copy for each pair and tap
# (source_s0, 32 registers), and synthesis keeps every copy on its own tap
# (make copy-fanout). The rtl check reads the unpacked array as two 16-bit memory
# words and cannot pair them with the netlist's 32 flops, so without this entry it
# finds the 208 odd-lane partial sums that they feed different. Those rest on the
# check's random runs. The equivalence check (make equiv) proves the placed netlist
# equal to the RTL.
[[retimed]]
registers = ["u_inv.source_s0*"]
reason = "the rtl check reads the per-tap copies of the inverse transform's odd operand choice as two memory words and cannot pair them with the 32 flops that synthesis keeps, one on each tap; the equivalence check proves the placed netlist equal to the RTL"

# hand-off views of release 1.1, committed under views_1_1/
[[rebuilt]]
committed = "views_1_1/*.lib"
built = "build/eco/flow/views/*.lib"

[[rebuilt]]
committed = "views_1_1/*.sdc"
built = "build/eco/flow/views/*.sdc"

[[rebuilt]]
committed = "views_1_1/trq.lef"
built = "build/eco/flow/views/trq.lef"

# the frozen table as the ECO run writes it
[[rebuilt]]
committed = "eco/frozen.toml"
built = "build/eco/flow/frozen.toml"

# targets of the ECO
# cells added: the synthesis difference of the patch (145 copied gates and 11 flops in the change report)
# and one hold buffer for each of the 33 hold ends that the new flops bring (their D and SI pins and the SI
# pin of each chain successor), as runs/eco_1_1.rst derives; fill is not counted
[[goal]]
figure = "cells_added"
max = 189

[[goal]]
figure = "bench_mixed_rate"
min = 0.8

[[goal]]
figure = "bench_small_rate"
min = 0.3

[[goal]]
figure = "bench_chain_latency_cycles"
max = 48
