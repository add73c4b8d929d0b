# ============================================================================
# todi_itdb.toml  Sign-off configuration of the block
# ============================================================================

include  = "signoff/todi_itdb.limits.toml"
design   = "design.json"
patience = 4

# axi_clk is clk divided by two outside the block, rising edges together
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/todi_itdb/synth.v"
odb   = "build/todi_itdb/final.odb"
gds   = "build/todi_itdb/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/todi_itdb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/todi_itdb_shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["ks_pad[56]", "ks_pad[57]", "ks_pad[58]", "ks_pad[59]",
          "ks_pad[60]", "ks_pad[61]", "ks_pad[62]", "ks_pad[63]"]
reason = "MACs are 56 bits wide, so pad bits 63 to 56 are not used (Todi-ITDB Ports and Registers, section 5)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_arprot[2]", "s_axi_awprot[2]"]
reason = "access is checked on the privileged and non-secure bits only, and AxPROT[2] is not used (Todi-ITDB Ports and Registers, section 6.3)"
