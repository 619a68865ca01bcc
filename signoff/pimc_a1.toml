include = ["signoff/pimc_a1.limits.toml", "signoff/pimc_power.toml"]
design = "build/a1/design.json"
patience = 4

# The respin's folder; -D layout=FOLDER judges a database built elsewhere
[vars]
layout = "build/a1"

# The patched RTL resynthesized, against which the respin is proved
[files]
synth = "build/a1/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# A metal-only respin of A0's final database: every layer outside met1 to met4 and the vias between them stays
# as A0 has it, mcon too, since A0 lands every spare output on one
[frozen]
start = "build/pimc/6_final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["li1", "mcon", "via4", "met5"]
reason = "A1 rewires spare gates of A0's layout at the mcons that A0 gave them and may change only met1 to met4 and the vias between them."

# SRAM abstracts with a gate area on every input pin, made by flow/lib/views.tcl
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pimc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/pimc/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_window.*.u_macro/addr0", "u_window.*.u_macro/wmask0", "u_window.*.u_macro/addr1",
        "u_kalman.u_factor_*.u_macro/addr0", "u_kalman.u_factor_*.u_macro/wmask0", "u_kalman.u_factor_*.u_macro/addr1"]
reason = "The Liberty limit of 0.04 ns is the edge of the typical-only characterization, which no driver meets at the slow corner. The pins are held to the SDC limit of 0.75 ns."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted after placement. The functional mode holds scan_en and test_mode low."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset is sampled as data by the two flops of its reset_sync on clk."

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "The AXI4-Lite reset is sampled as data by the two flops of its reset_sync on axi_clk."

# Ports that the interface leaves unused or fixed
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "The interface ignores the AXI4-Lite protection bits."

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "Every register is 32 bits wide at a word address, so the two low byte-address bits select nothing."

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0."

[[mode]]
name = "func"
sdc = ["constraints/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_shift.sdc"]
