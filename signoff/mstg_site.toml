# ----------------------------------------------------------------------------
# mstg_site.toml: sign-off configuration of the site partition
# ----------------------------------------------------------------------------

include = "signoff/mstg_site.limits.toml"
design  = "designs/mstg_site.json"

[files]
synth = "build/mstg_site/1_synth.v"
odb   = "build/mstg_site/final.odb"
gds   = "build/mstg_site/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The site holds no SRAM; the top's RTL in its bench does, and these give their models.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mstg_site_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mstg_site_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# One set for all four placements, against the mean clock arrival at the registers.

[[timing.port]]
name      = ["*"]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10.0

[[timing.port]]
name      = ["bcast*", "rst_n", "site_en", "cfg_valid", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 6.0]

[[timing.port]]
name      = ["cfg_rdata*"]
modes     = ["func", "shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["res_valid", "match", "fail_valid", "fail_mask*", "res_tag*"]
modes     = ["func", "shift"]
output_ns = [-0.25, 6.0]

[[timing.port]]
name      = ["edge_code*"]
modes     = ["func", "shift"]
output_ns = [0.0, 5.4]

[[timing.port]]
name      = ["cmp_ret*"]
modes     = ["func", "shift"]
input_ns  = [-0.15, 7.5]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the flow after synthesis; the RTL ties scan_out low"
