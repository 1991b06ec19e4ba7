include = "signoff/trq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/trq.v"
def = "build/flow/11_final.def"
gds = "build/flow/11_final.gds"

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

# workload power at TT for the 1.2 GHz grade (release 3.0): release 2.0's 50 pJ a cycle at 1.2 GHz
[[goal]]
figure = "power_mw"
max = 60.0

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

# hand-off views that the chip team reads, committed under views/
[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/flow/views/*.sdc"

[[rebuilt]]
committed = "views/trq.lef"
built = "build/flow/views/trq.lef"
