# The three corners with the kit's own standard-cell Liberty (libs.ref,
# revision 0.1.4), the library that synthesis, the layout's repairs and the
# hand-off views use. Without this table sign-off takes the flow platform's
# copy (revision 0.1.3), which differs in the tables of eleven cells (AOI21,
# AOI22, NAND4, NOR4, OAI21 and the reset flops among them). On the same
# parasitics the layout tool's timer gave the base +0.309 ns of setup slack
# with the platform's copy, sign-off's +0.308, and +0.204 ns with the kit's.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
