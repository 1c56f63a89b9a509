# Petropolis-PWE chip, DRC with the kit's extra rules on
#
# The main configuration leaves the extra rules off, since they run on one
# core for over an hour on this die. This one runs them on the same GDS:
#   signoff run signoff/extra_rules/pwe_chip.toml --only drc --out build/signoff/drc_extra
include = "signoff/pwe_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pwe_chip.v"
def = "build/flow/pwe_chip_final.def"
gds = "build/flow/pwe_chip.gds"

[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
