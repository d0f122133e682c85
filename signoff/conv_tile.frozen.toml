# Exceptions of the frozen check against release 1.0's tile. The check
# counts no removed fill, so the fill that made room needs no entry.
[frozen]
except = ["u_regs.quant[21]$_SDFF_PP0_", "spare_*"]
reason = "QUANT bit 21 (round_even) is the one new register of release 1.1, hung on the QUANT clock gate's leaf, which drives no port register; the spare sets' flops (spare_N_3) are new flops with their clock tied low, on no clock tree"
