# Exceptions of the frozen check against the cluster base. The check
# counts no removed fill, so the fill that made room needs no entry.
[frozen]
except = ["spare_*"]
reason = "the spare sets' flops (spare_N_3) are new flops with their clock tied low, on no clock tree; the cluster's ECO adds spare cells alone"
