include = "signoff/pimc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pimc/1_synth.v"
odb = "build/pimc/6_final.odb"
gds = "build/pimc/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_shift.sdc"]
