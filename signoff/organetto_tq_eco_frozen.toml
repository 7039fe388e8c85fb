[frozen]
start = "build/flow/final/organetto_tq.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
