# Sign-off of a metal-only ECO on the released layout: the block's configuration, and the layout held to its start
include = "signoff/mxiq.toml"

[frozen]
# The change may move wires and vias up to M7, where signals run; the layers named here must stay as they were,
# which are those of the power grid's upper straps. Cells, their places and the ports are kept.
start = "$build/start.def"
keep = ["ports", "placement", "base_layers", "logic", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
