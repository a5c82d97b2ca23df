# Revision B top: its one ECO round's settings and the final variant
#
# Scoped file (scripts/stage.py): a step reads what this file sets only through its note, its --input
# files and the steps it follows.
#
# One ECO round on B's views, with revision A's last round's settings. On revision A's ninth round, B's
# bank views left setup -20.3 ps at SS on 3 endpoints (cfg_policy[1] into bank 1, run 032), since B's
# bank has its own cells on those inputs.
# The same round makes revision B's ID code in the routed top (flow/scripts/top_b_block_id.tcl).
TOP_B_ECO_SETTINGS = $(TOP_ECO_SETTINGS_eco9) SF_ECO_PRE_SCRIPT=top_b_block_id.tcl SF_ID_RTL_A=$(SF_ROOT)/rtl \
  SF_ID_RTL_B=$(SF_REV_B_RTL)
FINAL_VARIANT_sf_slice_b = eco
