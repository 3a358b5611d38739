# ----------------------------------------------------------------------------
# mstg_top.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------------

include  = ["signoff/mstg_top.limits.toml", "signoff/mstg_top_power.toml"]
design   = "design.json"
patience = 4

# The site's views come from its routed layout; CI's early run names the
# views of the placed site instead.
[vars]
site_views = "build/mstg_site"

[files]
synth = "build/mstg_top/1_synth.v"
odb   = "build/mstg_top/final.odb"
gds   = "build/mstg_top/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Run-time copies of the SRAM LEFs with antenna gate areas on their inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "mstg_site"
lef  = "$site_views/mstg_site.lef"
gds  = "build/mstg_site/final.gds"
lib  = { slow = "$site_views/mstg_site_ss.lib", typical = "$site_views/mstg_site_tt.lib", fast = "$site_views/mstg_site_ff.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mstg_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mstg_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port registers clocked apart
# ----------------------------------------------------------------------------

[[timing.offset]]
name   = ["u_site0", "u_site1", "u_site2", "u_site3"]
reason = "a site's clock pin leads its own registers by the site's insertion, which its timing view carries as the clock tree path (about 2.0 ns at ss); every top core register, the pattern link's port registers included, is clocked at the site registers' depth, so the sites' pins stand that far before the top's port registers"

# ----------------------------------------------------------------------------
# Macro pins held to the SDC's limit
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAMs' views limit the slew at their address and write-mask pins to 0.04 ns, the last point of their tables, which no cell of the kit drives over any wire; they are held to the SDC's limit of 1.5 ns, the kit cells' own"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["request_level_reg", "acknowledge_level_reg"]
reason = "the register port's request and acknowledge levels, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["request_address[*]_reg", "request_wdata[*]_reg", "request_write_reg"]
reason = "the request is held from its level's rise until the acknowledge is seen, and core_clk takes it when the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from   = ["response_rdata[*]_reg"]
reason = "the read data is held from the acknowledge until the next request, and reg_clk takes it when the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each asserted and released only in its own domain through its reset synchronizer; the core reset reaches the reg_clk domain only as the acknowledge level, through its two-stage synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the flow after synthesis; the RTL ties the top's scan_out low"
