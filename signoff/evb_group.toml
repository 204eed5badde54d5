include = "signoff/evb_group.limits.toml"
design = "designs/evb_group.json"

[files]
synth = "build/evb_group/1_synth.v"
odb = "build/evb_group/6_final.odb"
gds = "build/evb_group/6_final.gds"

# The partition's own clock budgets of the specification ("Clock insertion
# and skew"): insertion at most 3.2 ns and skew at most 0.35 ns, as sign-off
# reads them at the registers. The flow's clock report of the final layout
# counts the macro clock pins as well.
[[goal]]
figure = "clock_latency_ns"
max = 3.2

[[goal]]
figure = "clock_skew_ns"
max = 0.35

# Store banks: the kit's timing views, whose output capacitance limit is
# stated in the library's own unit (the flow platform's copies give it in
# farads, which reads as zero)
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Index macro
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The register port is 32 bits wide at every level, and the partition's
# registers use fewer: the widest read field ends at bit 16 (WINDOW_BASE)
# and the widest written field at bit 13 (WINDOW).
[[allow]]
what = "constant_output"
names = ["csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "register read data above bit 16 is always zero"

[[allow]]
what = "unread_input"
names = ["csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no partition register field is written above bit 13"

[[mode]]
name = "func"
sdc = ["constraints/evb_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_group.shift.sdc"]

# Port budgets of the partition. The source links take the top's 3.9 ns plus
# 0.5 ns for the edge channel. Every other port is registered on both sides,
# so the core period is split evenly: 4.854 ns outside, the rest inside.
[[timing.port]]
name = ["src_valid*", "src_data*"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["src_ready*"]
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["core_rst_n", "spill_open", "walk_req_valid", "walk_req_event*", "walk_line_ready",
        "csr_valid", "csr_write", "csr_addr*", "csr_wdata*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.854]

[[timing.port]]
name = ["walk_req_ready", "walk_sum_*", "walk_line_valid", "walk_line_data*", "walk_line_last",
        "walk_last_*", "walk_busy_*", "csr_rdata*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.854]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan flops replace the RTL's flip-flops at the floorplan, and the chains are
# stitched after global placement onto the RTL's own scan ports, whose
# outputs the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"
