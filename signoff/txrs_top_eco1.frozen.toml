[frozen]
start = "build/txrs_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed 1.0 top: the take rule of the FIFO control changes and nothing else moves"
