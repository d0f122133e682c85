# Exceptions of the frozen check against release 1.0's tile. The check
# counts no removed fill, so the fill that made room needs no entry; the
# spare cells stand on no clock tree.
[frozen]
except = ["u_regs.quant[21]$_SDFF_PP0_"]
reason = "QUANT bit 21 (round_even) is the one new register of release 1.1; the ECO stage hangs it on the QUANT clock gate's leaf, which drives no port register"
