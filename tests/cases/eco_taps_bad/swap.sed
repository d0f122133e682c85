# Requantizer 1 tapped before its rounding carry: the net carries the clamp
# on every vector but those at the 127/128 boundary
s|^pin spare_47_3/D _20054_$|pin spare_47_3/D _20053_|
