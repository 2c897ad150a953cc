# Settings of the partition that every configuration of it shares

# Every tool gets three times its usual time, since both levels are large
patience = 3
design = "designs/ssb_part.json"

[files]
synth = "build/ssb_part/synth.v"
odb = "build/ssb_part/final.odb"
gds = "build/ssb_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssb_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_part.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssb_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssb_part.sdc"]

# The partition keeps 35% of the period on each side, so the outside of each
# port takes 65%: the top's flop and the 30% flight between them
[[timing.port]]
name = "*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Run-time views without the kit's internal power, and the project's own
# simulation model, in which a write replaces the word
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
reason = "a stack's first row would have to end the stack, but the top's deal raises stk_last only on beat 127, the last beat of row 31, as the partition ports specify"

