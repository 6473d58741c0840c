# ======================================================================
# dptx_south_eco.toml
# Sign-off of a metal-only ECO on the derivative's spare cells
# ======================================================================

# Everything of the block's own configuration, and the frozen check
# against the release candidate's routed layout. Run it as
#
#   signoff run signoff/dptx_south_eco.toml -D variant=ECO -D start=START \
#     -D design=build/flow/eco/ECO/design.json -D synth=build/flow/eco/ECO/synth/dptx.v \
#     --only ... --out build/signoff/ECO
#
# with ECO the ECO's flow variant and START the release candidate's.
# The locked bench describes the released function, not the changed
# one, so the rehearsal leaves the function group out.
include = ["signoff/dptx_south.toml"]
name    = "dptx_south"

# The release candidate's flow variant
[vars]
start = "south"

[frozen]
start  = "build/flow/results/asap7/dptx/$start/6_final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change: the spare cells take the new logic by their wiring alone, and every instance, fill included, stays as released"
