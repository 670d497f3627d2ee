# revision 2's power and static drop at its corrected power: the engine weights an SRAM's clock
# energy by independent enable duties, so each copy gets the difference between the energy counted
# from the simulation's enable states and the engine's own clock-pin figure, both on the locked
# workload (run power-rate, the derivation is in its record)
include = "signoff/arf_rev2.toml"
name = "arf_rev2_power"

[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.957
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.579
