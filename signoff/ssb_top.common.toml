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

