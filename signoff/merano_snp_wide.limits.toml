kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# A 256 x 256 macro is taken as two 256 x 128 macros of 2.5 mW each
[power]
macro_mw.fakeram7_256x256 = 5.0

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk_ic"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_ic"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk_aon"
modes = ["func"]
period_ns = 52.083
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["hclk", "clk_aon"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]
optional = true

[[timing.port]]
name = ["snp_in_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["rsp_out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["snp_out_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["rsp_in_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_snoop_rate_permille"
min = 1000

[[goal]]
figure = "bench_update_rate_permille"
min = 500

# Outline fixed at RTL freeze: 52% starting utilization, 2:1, long side north
[[goal]]
figure = "die_area_um2"
min = 38950
max = 38960

[[goal]]
figure = "die_width_um"
min = 276.95
max = 277.01

[[goal]]
figure = "die_height_um"
min = 140.62
max = 140.68
