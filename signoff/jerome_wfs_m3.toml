include = "signoff/jerome_wfs_m3.limits.toml"
design = "derivative/jerome_wfs_m3.json"
patience = 4

[vars]
synth_dir = "build/m3/synth"
flow_dir = "build/m3/flow"

[files]
synth = "$synth_dir/jerome_wfs_m3.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/jerome_wfs_m3.gds"

[[mode]]
name = "func"
sdc = ["constraints/jerome_wfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jerome_wfs_shift.sdc"]

[power]
workload = "test=workload +ring_ns=40"
from_ns = "frames_start_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ack_toggle", "u_ring_bridge.req_toggle"]
reason = "the ring bridge's request and acknowledge toggles, each through a two-flop synchronizer and two delay flops"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1", "u_reset_core.stage2"]
reason = "the core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_ring.stage1", "u_reset_ring.stage2"]
reason = "the ring reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage2", "u_reset_ring.stage2"]
reason = "each domain's reset level, synchronized into the other domain, where it clears that domain's half of the ring bridge; in the ring half it also ends, with ERROR, a request whose start meets it low"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_write", "u_ring_bridge.held_addr", "u_ring_bridge.held_wdata"]
reason = "the request held by the ring half, taken by the core half only when the request toggle has changed after four flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.resp_error", "u_ring_bridge.resp_rdata"]
reason = "the response held by the core half, taken by the ring half only when the acknowledge toggle has changed after four flops"

# at three modes synthesis folded the reset bypass into these gates' enables as an AOI with a term
# rst_core_n AND (the clocked copy OR stage2), which the other terms already cover when test_mode is low
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_config_regs.u_cg_bank.u_cell.GATE", "u_slope_unit.u_cg_ref.u_cell.GATE", "u_slope_unit.u_cg_write.u_cell.GATE"]
reason = "the clock gates of the SRAM-side registers open while rst_sram_n is low; synthesis left a redundant term of the reset pin in their enables, ANDed with the clocked reset copy or the synchronizer's output, so with test_mode low the pin cannot change an enable that those levels do not already set"

# record slots 3 to 7 (bits 96 to 255) carry no mode at MODES = 3 and are tied to zero
[[allow]]
what = "constant_output"
names = [
    "rec_data[96]", "rec_data[97]", "rec_data[98]", "rec_data[99]", "rec_data[100]", "rec_data[101]", "rec_data[102]", "rec_data[103]",
    "rec_data[104]", "rec_data[105]", "rec_data[106]", "rec_data[107]", "rec_data[108]", "rec_data[109]", "rec_data[110]", "rec_data[111]",
    "rec_data[112]", "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]", "rec_data[119]",
    "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]",
    "rec_data[128]", "rec_data[129]", "rec_data[130]", "rec_data[131]", "rec_data[132]", "rec_data[133]", "rec_data[134]", "rec_data[135]",
    "rec_data[136]", "rec_data[137]", "rec_data[138]", "rec_data[139]", "rec_data[140]", "rec_data[141]", "rec_data[142]", "rec_data[143]",
    "rec_data[144]", "rec_data[145]", "rec_data[146]", "rec_data[147]", "rec_data[148]", "rec_data[149]", "rec_data[150]", "rec_data[151]",
    "rec_data[152]", "rec_data[153]", "rec_data[154]", "rec_data[155]", "rec_data[156]", "rec_data[157]", "rec_data[158]", "rec_data[159]",
    "rec_data[160]", "rec_data[161]", "rec_data[162]", "rec_data[163]", "rec_data[164]", "rec_data[165]", "rec_data[166]", "rec_data[167]",
    "rec_data[168]", "rec_data[169]", "rec_data[170]", "rec_data[171]", "rec_data[172]", "rec_data[173]", "rec_data[174]", "rec_data[175]",
    "rec_data[176]", "rec_data[177]", "rec_data[178]", "rec_data[179]", "rec_data[180]", "rec_data[181]", "rec_data[182]", "rec_data[183]",
    "rec_data[184]", "rec_data[185]", "rec_data[186]", "rec_data[187]", "rec_data[188]", "rec_data[189]", "rec_data[190]", "rec_data[191]",
    "rec_data[192]", "rec_data[193]", "rec_data[194]", "rec_data[195]", "rec_data[196]", "rec_data[197]", "rec_data[198]", "rec_data[199]",
    "rec_data[200]", "rec_data[201]", "rec_data[202]", "rec_data[203]", "rec_data[204]", "rec_data[205]", "rec_data[206]", "rec_data[207]",
    "rec_data[208]", "rec_data[209]", "rec_data[210]", "rec_data[211]", "rec_data[212]", "rec_data[213]", "rec_data[214]", "rec_data[215]",
    "rec_data[216]", "rec_data[217]", "rec_data[218]", "rec_data[219]", "rec_data[220]", "rec_data[221]", "rec_data[222]", "rec_data[223]",
    "rec_data[224]", "rec_data[225]", "rec_data[226]", "rec_data[227]", "rec_data[228]", "rec_data[229]", "rec_data[230]", "rec_data[231]",
    "rec_data[232]", "rec_data[233]", "rec_data[234]", "rec_data[235]", "rec_data[236]", "rec_data[237]", "rec_data[238]", "rec_data[239]",
    "rec_data[240]", "rec_data[241]", "rec_data[242]", "rec_data[243]", "rec_data[244]", "rec_data[245]", "rec_data[246]", "rec_data[247]",
    "rec_data[248]", "rec_data[249]", "rec_data[250]", "rec_data[251]", "rec_data[252]", "rec_data[253]", "rec_data[254]", "rec_data[255]",
]
reason = "the derivative reconstructs three modes, so the record's slots 3 to 7 are zero by specification"

# outline fixed at the derivative's RTL freeze, from its netlist at 62% starting utilization
[[goal]]
figure = "core_width_um"
min = 2414.87
max = 2414.89

[[goal]]
figure = "core_height_um"
min = 1644.29
max = 1644.31

[[goal]]
figure = "die_width_um"
min = 2435.03
max = 2435.05

[[goal]]
figure = "die_height_um"
min = 1666.97
max = 1666.99

# TopMetal2 is left to the chip
[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0
