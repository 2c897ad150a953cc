# Settings of the top that every configuration of it shares

# Every tool gets three times its usual time, since both levels are large
patience = 3
design = "design.json"

[files]
synth = "build/ssb_top/synth.v"
odb = "build/ssb_top/final.odb"
gds = "build/ssb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssb_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssb_top.sdc"]

# Partitions, placed four times from one hardened view
[[macro]]
name = "ssb_part"
lef = "build/ssb_part/views/ssb_part.lef"
gds = "build/ssb_part/final.gds"
lib = { slow = "build/ssb_part/views/ssb_part_slow.lib", typical = "build/ssb_part/views/ssb_part_typical.lib", fast = "build/ssb_part/views/ssb_part_fast.lib" }

# Run-time views without the kit's internal power, and the project's own
# simulation models, in which a write replaces the word
[[macro]]
name = "fakeram_256x128"
lef = "build/kit/fakeram_256x128.lef"
lib = { typical = "build/kit/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v", "sim/fakeram_model.v"]

[[macro]]
name = "fakeram_256x64"
lef = "build/kit/fakeram_256x64.lef"
lib = { typical = "build/kit/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v", "sim/fakeram_model.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The bumps' feed points are written from the outline by the power grid stage
[[rebuilt]]
committed = "signoff/ssb_top.bumps.toml"
built = "build/ssb_top/bump_sources.toml"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "fft32"
text = ["end else if (stage == 3) begin"]
reason = "rotate_depth is called only with the constant stage numbers of the generate loop and of LATENCY, so no input selects its arms, and stage 4 is asked for only while LATENCY is elaborated"

[[coverage.exclude]]
module = "spectrum_acc"
text = ["assign fetched   = hit1_q[2] ? sum_q", "assign base = tag2_q.first ? '0 : (hit2_q ? sum_q : base_q);"]
reason = "a column pass writes each of the 1,024 words once and the next column pass comes a whole row pass (1,024 samples) later, so no write finds its word in flight one to three samples ahead and the forwarded arms are never taken"

[[coverage.exclude]]
module = "stack_engine"
text = ["column_stack  <= start_stack ? started_stack : row_stack;"]
reason = "a stack's first row would have to end the stack, but deal raises stk_last only on beat 127, the last beat of row 31"

[[coverage.exclude]]
module = "mbist_ctrl"
text = ["default: begin"]
reason = "the state register is reset to IDLE and only ever loaded with its six named codes, so the two unused codes are never reached"


# Ports that the interface specification fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awaddr[4]", "mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]", "mem_araddr[5]"]
reason = "piece writes are 32-byte aligned and stack-row reads 64-byte aligned, so the low address bits are zero"

[[allow]]
what = "constant_output"
names = ["mem_awid[1]", "mem_awid[2]", "mem_awid[3]", "mem_arid[0]", "mem_arid[1]", "mem_arid[2]", "mem_arid[3]"]
reason = "pieces and spectra use write IDs 0 and 1 and stack rows read ID 0, so the other ID bits are zero"

[[allow]]
what = "constant_output"
names = ["mem_awlen[0]", "mem_awlen[1]", "mem_awlen[2]", "mem_awlen[3]", "mem_awlen[4]", "mem_awlen[5]", "mem_awlen[6]", "mem_awlen[7]", "mem_arlen[0]", "mem_arlen[1]", "mem_arlen[2]", "mem_arlen[3]", "mem_arlen[4]", "mem_arlen[5]", "mem_arlen[6]", "mem_arlen[7]", "mem_wlast"]
reason = "every AXI transfer is a single beat, so the burst lengths are zero and WLAST is always high"

[[allow]]
what = "constant_output"
names = ["sts_tdata[37]", "sts_tdata[38]", "sts_tdata[39]", "sts_tdata[40]", "sts_tdata[41]", "sts_tdata[42]", "sts_tdata[43]", "sts_tdata[44]", "sts_tdata[45]", "sts_tdata[46]", "sts_tdata[47]", "sts_tdata[62]", "sts_tdata[63]", "sts_tlast"]
reason = "every status message is one beat with TLAST high, bits 47 to 37 are zero in every message, and message types 1 to 3 leave bits 63 and 62 zero"

[[allow]]
what = "unread_input"
names = ["det_tdata[140]", "det_tdata[141]", "det_tdata[142]", "det_tdata[143]", "det_tdata[156]", "det_tdata[157]", "det_tdata[158]", "det_tdata[159]", "det_tdata[172]", "det_tdata[173]", "det_tdata[174]", "det_tdata[175]", "det_tdata[188]", "det_tdata[189]", "det_tdata[190]", "det_tdata[191]", "det_tdata[204]", "det_tdata[205]", "det_tdata[206]", "det_tdata[207]", "det_tdata[220]", "det_tdata[221]", "det_tdata[222]", "det_tdata[223]", "det_tdata[236]", "det_tdata[237]", "det_tdata[238]", "det_tdata[239]", "det_tdata[252]", "det_tdata[253]", "det_tdata[254]", "det_tdata[255]"]
reason = "counts are 12 bits in 16-bit lanes, and the configuration packet's fields end below bit 140, so the top four bits of lanes 8 to 15 are never read"

[[allow]]
what = "unread_input"
names = ["det_tlast"]
reason = "frames are counted by beats from the configured region, so TLAST is not needed"

[[allow]]
what = "unread_input"
names = ["mem_rid[0]", "mem_rid[1]", "mem_rid[2]", "mem_rid[3]", "mem_rlast"]
reason = "every read is a single beat with ID 0, so the read ID and RLAST carry nothing"

# Clock-domain crossings and asynchronous inputs
# In capture the tester owns every reset and clock, and test_mode bypasses
# the reset synchronizers.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["ingest_rst_n", "rst_n", "u_ingest.u_fifo.g_slot[*].entry_q"]
reason = "capture patterns hold both resets and the FIFO words static, with the reset synchronizers bypassed by test_mode"

[[crossing]]
scheme = "synchroniser"
from = ["ingest_bist_en", "u_ingest.u_fifo.read_code", "u_ingest.u_fifo.write_code", "u_mbist.busy", "u_mbist.done", "u_mbist.fail", "u_mbist.fail_map_q", "u_tap.start_toggle", "u_tile.start_toggle"]
reason = "Gray FIFO pointers, the BIST enable, the BIST and tile start toggles and the BIST status each pass two flip-flops of the sync_2ff wrapper"

[[crossing]]
scheme = "reset"
from = ["ingest_rst_n"]
to = ["u_ingest_reset.stage1_q", "u_ingest_reset.stage2_q"]
reason = "the ingest reset is synchronized in its own domain only, because it stops only the receiver"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q", "u_core_reset_ingest.stage1_q", "u_core_reset_ingest.stage2_q"]
reason = "the core reset is synchronized in its own domain and into the ingest domain"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_tap.ctrl", "u_tap.instruction", "u_tap.start_toggle", "u_tap.state", "u_tap.tdo"]
reason = "TRST is the TAP's own asynchronous reset, as IEEE 1149.1 defines it, and TCK is held while it is released"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan_in is read only while scan_en is high, in shift mode, and passes straight to the partitions' chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.ctrl"]
to = ["u_enable_sync.stage1_q"]
reason = "the static BIST enable of MBIST_CTRL passes a sync_2ff wrapper into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_tap.ctrl"]
to = ["u_mbist.pause_length"]
reason = "the pause of MBIST_CTRL is written in the same update as the start toggle and is copied only in the cycle that accepts the synchronized toggle, at least three core cycles later, and the run reads only that copy"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo.g_slot[*].entry_q"]
reason = "FIFO words are written a slot ahead of the Gray write pointer, and read only once the synchronized pointer shows them"
