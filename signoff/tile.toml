include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/final.odb"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tile_shift.sdc"]

# The reset comes from a register of the top beside its pin, and leaves the rest of the period
# to the reset tree in the block. Other ports share the period with the channel wire.
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

# The memory macros are timed with a run-time copy of the kit's Liberty that has no power of its
# own (make macro-libs, scripts/macro_liberty.py), so that the figure of [power] macro_mw, the
# requirements' power of each macro, is the whole of a macro's power.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]
lib = { slow = "build/kit/fakeram7_128x64.lib", typical = "build/kit/fakeram7_128x64.lib", fast = "build/kit/fakeram7_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis"

[power]
macro_mw.fakeregfile_128x64 = 1.5
