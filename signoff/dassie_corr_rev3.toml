include = "signoff/dassie_corr_rev3.limits.toml"
design = "rev4/design.json"

[vars]
release = "build/flow"
build = "build/rev4"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Revision 4 is laid out anew from its patched RTL, and must stand in release 1.0's place on the chip:
# the same ports, pin shapes, pin order and outline.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# full-load power at most revision 2's, as sign-off printed it (79.757 mW in release13)
[[goal]]
figure = "power_mw"
max = 79.8

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# the kit's models OR writes together, and fakeram7_64x256 ships none
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# the back clock branch check reads clock gate cells and memories inside the design, so it
# runs on RTL only, beside the design's own bench
[[extra_bench]]
top = "tb_back_branch"
files = ["$build/src/tb/models/sram_fault_pkg.sv", "$build/src/tb/tb_dassie_pkg.sv", "$build/src/tb/tb_branch_probe.sv",
         "$build/src/tb/tb_sample_source.sv", "$build/src/tb/tb_out_check.sv", "$build/src/tb/tb_ring_host.sv",
         "$build/src/tb/tb_tap_host.sv", "$build/src/tb/tb_dassie_corr.sv", "$build/src/tb/tb_back_branch.sv"]
plusargs = ["+test=workload +cases=$build/src/tests/cases", "+test=idle +cases=$build/src/tests/cases",
            "+test=partial +cases=$build/src/tests/cases", "+test=resets +cases=$build/src/tests/cases",
            "+test=align +cases=$build/src/tests/cases", "+test=flags +cases=$build/src/tests/cases"]
timescale = "1ps/1ps"

# corners of the ring node, the rotator and the input stage on revision 4, whose STATUS bit 3 shows
# memory test as revision 2's does: core edges placed against ring edges, a random power-up state,
# WDATA after other transfers, odd antennas flagged alone, a core reset in mid-frame, input through
# memory test, transfers whose last byte meets a short core reset and FLAGS writes cut off by a
# ring reset; RTL only
[[extra_bench]]
top = "tb_ring_corners"
files = ["$build/src/tb/models/sram_fault_pkg.sv", "$build/src/tb/tb_dassie_pkg.sv", "$build/src/tb/tb_sample_source.sv",
         "$build/src/tb/tb_out_check.sv", "$build/src/tb/tb_ring_host.sv", "$build/src/tb/tb_tap_host.sv",
         "tests/bench/tb_ring_corners.sv"]
plusargs = ["+test=wdata +revision=4", "+test=request_race +revision=4", "+test=ack_race +revision=4",
            "+test=reset_hold +revision=4", "+test=power_up +verilator+rand+reset+2 +revision=4",
            "+test=odd_flags +cases=tests/cases/ring_corners +revision=4",
            "+test=frame_reset +cases=tests/cases/ring_corners +revision=4",
            "+test=memory_test +cases=tests/cases/ring_corners +revision=4", "+test=short_reset +revision=4",
            "+test=cut_flags +cases=tests/cases/ring_corners +revision=4"]
timescale = "1ps/1ps"

# hand-off views, written by make views from the final layout
[[rebuilt]]
committed = "views/rev4/*"
built = "$build/views/*"

[[inserted]]
hold = { "SDFH*/SE" = 0 }
ports = ["tdo"]
stage = "layout"
reason = "scan flops, their enable and the chains are added after the floorplan; tdo shows the end of a chain in Shift-DR under SCAN and CHAIN, so it differs from the netlist without chains"

# clock-domain crossings (doc/interface.rst, the transfer handshake and the resets)

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each raw reset asserts its domain's two-flop reset synchroniser asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage2"]
modes = ["func", "mbist"]
reason = "the ring domain's synchronised reset reaches the core only through the core-side synchroniser of the ring node"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in test mode both reset synchronisers are held inactive and clocked by the capture pulses of core_clk; the tester holds the raw resets high through a capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST is asynchronous to TCK by IEEE 1149.1; every TAP register is cleared by it, and with TMS held high at its release, as the standard asks, the first TCK edge leaves the TAP in Test-Logic-Reset with every register unchanged"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle", "u_ring.ack_toggle", "u_ring.core_reset_hold", "u_tap.bist_start_q", "u_tap.capture_toggle_q"]
reason = "single-bit toggles and levels of the transfer handshake, the core reset seen by the ring, the memory test start and the capture request, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q", "u_pfb.g_block[0].u_block.bist_fail", "u_pfb.g_block[1].u_block.bist_fail", "u_pfb.g_block[2].u_block.bist_fail", "u_pfb.g_block[3].u_block.bist_fail", "u_pfb.g_block[4].u_block.bist_fail", "u_rotator.u_weights.bist_fail", "u_corner_turn.u_store0.bist_fail", "u_corner_turn.u_store1.bist_fail", "u_corner_turn.u_store2.bist_fail", "u_corner_turn.u_store3.bist_fail", "u_corner_turn.u_operand0.bist_fail", "u_corner_turn.u_operand1.bist_fail"]
reason = "memory-test status: the fail bits are sticky and are set before done rises; the TAP reads the status until done is seen"

[[crossing]]
scheme = "static"
from = ["u_ring.held_data"]
to = ["u_ring.cfg_flags"]
modes = ["mbist"]
reason = "with the memory test held active, the core acknowledges every transfer without writing the flags, so the flags hold their value"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_address", "u_ring.held_data", "u_ring.held_kind"]
reason = "held by the ring side from the request toggle until the acknowledge; the core side takes them only once its synchronised copy of the toggle has changed and held for two more cycles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.return_data", "u_ring.return_refused", "u_ring.return_skipped", "u_ring.return_clipped",
        "u_ring.return_flags"]
reason = "held by the core side from the acknowledge toggle until the next request; the ring side takes them only once its synchronised copy of the toggle has changed and held for two more cycles"

[[crossing]]
scheme = "qualified"
from = ["u_tap.testctrl"]
reason = "TESTCTRL is written in Update-DR before a scan and read by the capture counter only when the synchronised capture toggle changes"

# generated by scripts/chain_tails.py (make chain-tails) from the stitched chains
[[crossing]]
scheme = "static"
from = ["u_cmac[9].u_cell.dump[1]", "u_corner_turn.g_hold_lane[0].g_hold_quad[2].g_entry[3].entry[0]", "u_crossbar.stage[18]", "u_corner_turn.g_hold_lane[1].g_hold_quad[2].g_entry[3].entry[1]", "u_cmac[12].u_cell.product_ri[2]", "u_pfb.im_part[3][1][6]", "u_rotator.ii_part[3][11]", "u_pfb.block_q[0][3]"]
to = ["tdo"]
reason = "the last flop of each scan chain reaches tdo only under SCAN and CHAIN in Shift-DR, when test mode clocks it with tck"

# generated by scripts/power_sources.py (make power-sources) from the feed points of the drop analysis,
# along the M9 straps under each bump pad, for the outline 215.136 x 179.280 um
[power]
mode = "func"
sources.VDD = [
  ["M9", 26.318, 58.640],
  ["M9", 26.318, 64.640],
  ["M9", 26.318, 70.640],
  ["M9", 31.318, 58.640],
  ["M9", 31.318, 64.640],
  ["M9", 31.318, 70.640],
  ["M9", 36.318, 58.640],
  ["M9", 36.318, 64.640],
  ["M9", 36.318, 70.640],
  ["M9", 26.318, 158.640],
  ["M9", 26.318, 164.640],
  ["M9", 26.318, 170.640],
  ["M9", 31.318, 158.640],
  ["M9", 31.318, 164.640],
  ["M9", 31.318, 170.640],
  ["M9", 36.318, 158.640],
  ["M9", 36.318, 164.640],
  ["M9", 36.318, 170.640],
  ["M9", 76.318, 8.640],
  ["M9", 76.318, 14.640],
  ["M9", 76.318, 20.640],
  ["M9", 81.318, 8.640],
  ["M9", 81.318, 14.640],
  ["M9", 81.318, 20.640],
  ["M9", 86.318, 8.640],
  ["M9", 86.318, 14.640],
  ["M9", 86.318, 20.640],
  ["M9", 76.318, 108.640],
  ["M9", 76.318, 114.640],
  ["M9", 76.318, 120.640],
  ["M9", 81.318, 108.640],
  ["M9", 81.318, 114.640],
  ["M9", 81.318, 120.640],
  ["M9", 86.318, 108.640],
  ["M9", 86.318, 114.640],
  ["M9", 86.318, 120.640],
  ["M9", 126.318, 58.640],
  ["M9", 126.318, 64.640],
  ["M9", 126.318, 70.640],
  ["M9", 131.318, 58.640],
  ["M9", 131.318, 64.640],
  ["M9", 131.318, 70.640],
  ["M9", 136.318, 58.640],
  ["M9", 136.318, 64.640],
  ["M9", 136.318, 70.640],
  ["M9", 126.318, 158.640],
  ["M9", 126.318, 164.640],
  ["M9", 126.318, 170.640],
  ["M9", 131.318, 158.640],
  ["M9", 131.318, 164.640],
  ["M9", 131.318, 170.640],
  ["M9", 136.318, 158.640],
  ["M9", 136.318, 164.640],
  ["M9", 136.318, 170.640],
  ["M9", 176.318, 8.640],
  ["M9", 176.318, 14.640],
  ["M9", 176.318, 20.640],
  ["M9", 181.318, 8.640],
  ["M9", 181.318, 14.640],
  ["M9", 181.318, 20.640],
  ["M9", 186.318, 8.640],
  ["M9", 186.318, 14.640],
  ["M9", 186.318, 20.640],
  ["M9", 176.318, 108.640],
  ["M9", 176.318, 114.640],
  ["M9", 176.318, 120.640],
  ["M9", 181.318, 108.640],
  ["M9", 181.318, 114.640],
  ["M9", 181.318, 120.640],
  ["M9", 186.318, 108.640],
  ["M9", 186.318, 114.640],
  ["M9", 186.318, 120.640],
]
sources.VSS = [
  ["M9", 28.818, 8.640],
  ["M9", 28.818, 14.640],
  ["M9", 28.818, 20.640],
  ["M9", 33.818, 8.640],
  ["M9", 33.818, 14.640],
  ["M9", 33.818, 20.640],
  ["M9", 38.818, 8.640],
  ["M9", 38.818, 14.640],
  ["M9", 38.818, 20.640],
  ["M9", 28.818, 108.640],
  ["M9", 28.818, 114.640],
  ["M9", 28.818, 120.640],
  ["M9", 33.818, 108.640],
  ["M9", 33.818, 114.640],
  ["M9", 33.818, 120.640],
  ["M9", 38.818, 108.640],
  ["M9", 38.818, 114.640],
  ["M9", 38.818, 120.640],
  ["M9", 78.818, 58.640],
  ["M9", 78.818, 64.640],
  ["M9", 78.818, 70.640],
  ["M9", 83.818, 58.640],
  ["M9", 83.818, 64.640],
  ["M9", 83.818, 70.640],
  ["M9", 88.818, 58.640],
  ["M9", 88.818, 64.640],
  ["M9", 88.818, 70.640],
  ["M9", 78.818, 158.640],
  ["M9", 78.818, 164.640],
  ["M9", 78.818, 170.640],
  ["M9", 83.818, 158.640],
  ["M9", 83.818, 164.640],
  ["M9", 83.818, 170.640],
  ["M9", 88.818, 158.640],
  ["M9", 88.818, 164.640],
  ["M9", 88.818, 170.640],
  ["M9", 128.818, 8.640],
  ["M9", 128.818, 14.640],
  ["M9", 128.818, 20.640],
  ["M9", 133.818, 8.640],
  ["M9", 133.818, 14.640],
  ["M9", 133.818, 20.640],
  ["M9", 138.818, 8.640],
  ["M9", 138.818, 14.640],
  ["M9", 138.818, 20.640],
  ["M9", 128.818, 108.640],
  ["M9", 128.818, 114.640],
  ["M9", 128.818, 120.640],
  ["M9", 133.818, 108.640],
  ["M9", 133.818, 114.640],
  ["M9", 133.818, 120.640],
  ["M9", 138.818, 108.640],
  ["M9", 138.818, 114.640],
  ["M9", 138.818, 120.640],
  ["M9", 178.818, 58.640],
  ["M9", 178.818, 64.640],
  ["M9", 178.818, 70.640],
  ["M9", 183.818, 58.640],
  ["M9", 183.818, 64.640],
  ["M9", 183.818, 70.640],
  ["M9", 188.818, 58.640],
  ["M9", 188.818, 64.640],
  ["M9", 188.818, 70.640],
  ["M9", 178.818, 158.640],
  ["M9", 178.818, 164.640],
  ["M9", 178.818, 170.640],
  ["M9", 183.818, 158.640],
  ["M9", 183.818, 164.640],
  ["M9", 183.818, 170.640],
  ["M9", 188.818, 158.640],
  ["M9", 188.818, 164.640],
  ["M9", 188.818, 170.640],
]
