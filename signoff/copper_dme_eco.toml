include = ["signoff/copper_dme.limits.toml", "signoff/copper_dme_common.toml"]
design = "designs/copper_dme_eco.json"

[files]
synth = "build/copper_dme_eco/synth.v"
def = "build/copper_dme_eco/6_final.def"
gds = "build/copper_dme_eco/6_final.gds"

# MODES
# The functional constraints take the revision's period from CLK_PERIOD_NS; scan shift keeps its 40 ns.
[[mode]]
name = "func"
sdc = ["constraints/copper_dme_func.sdc"]
vars = { CLK_PERIOD_NS = "7.52" }

[[mode]]
name = "shift"
sdc = ["constraints/copper_dme_shift.sdc"]

# TARGETS
[[goal]]
figure = "period_ns"           # 133 MHz
max = 7.52

# FROZEN BASE
# Timing rounds may only resize cells, add buffers and move cells on the routed base. A clock buffer that a
# round resizes is moved by legalisation and goes under except, with the reason. No round resizes a clock
# buffer at 7.52 ns (each round's clock_buffers.txt is empty), so there is no except.
[frozen]
start = "build/copper_dme/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the revision keeps the base's RTL, floorplan, pins and clock-tree topology; a clock buffer resized within the insertion cap is listed under except"
