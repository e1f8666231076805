# The top after a metal-only change of revision bit 1 (version 5 to 7), as a
# trial of the base layers that release 1.3 leaves for later fixes. Only
# the frozen, routing and antenna checks apply: the function and the
# equivalence change with the version on purpose.

include = "signoff/deskew_top.toml"

[frozen]
start = "build/impl/deskew_top/deskew_top_routed.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a revision bit's net moves from its tie cell to the partner of the other polarity beside it, in metal only"
