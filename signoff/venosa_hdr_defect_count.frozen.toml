# Frozen against the routed release 1.1 database, before fill
[frozen]
start = "build/flow/5_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the ECO replaces the read multiplexer cone and adds the defect-count flip-flops, whose clocks join existing leaf nets"
