# Exceptions of the frozen check against the cluster base: none. The check
# counts no removed fill, and the spare cells stand on no clock tree.
[frozen]
except = []
reason = "the cluster's ECO adds spare cells alone"
