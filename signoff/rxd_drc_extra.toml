# The kit's extra DRC rules, with the main deck, on one revision's final GDS.
# The whole sign-off configurations leave the extra rules out, as a release run
# of a block over 10,000 cells does; this one is run alone, once a revision:
#   signoff run signoff/rxd_drc_extra.toml --only drc -D layout=FOLDER --out OUT
# with FOLDER build/rxd (base) or build/eco/layout (ECO revision).

include = "signoff/rxd.limits.toml"
design = "design.json"

# The extra deck runs flat on one core: over two and a half hours on this
# core area
patience = 12

[vars]
layout = "build/rxd"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[decks]
extra_rules = true

# The layout is made with the kit's own technology and cell LEFs
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/rxd_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
