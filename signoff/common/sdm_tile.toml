[files]
synth = "build/sdm_tile/1_synth.v"
def = "build/sdm_tile/6_final.def"
gds = "build/sdm_tile/6_final.gds"

# PORT BUDGETS
# The top's wires, clamps and registers may take 45% of the cycle outside every tile port.
# The input minimum of 4.25% is the least input delay, 40 ps at 106.25 GBd and 37.5 ps at 113.4375 GBd.
[[timing.port]]
name = "*"
input_pct = [4.25, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["sts_word[7]", "sts_word[15]", "sts_word[23]", "sts_word[31]"]
reason = "each byte of the status word holds one 7-bit level, and the interface fixes its top bit at 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement; the RTL ties scan_out low"
