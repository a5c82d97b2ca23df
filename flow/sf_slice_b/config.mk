# Slice top level, revision B
#
# Revision A's top with revision B's bank views: the same module, floorplan, placement and wiring,
# since B changes no pin of the bank and keeps its outline (signoff/sf_bank_b.toml, [frozen]).
include $(dir $(DESIGN_CONFIG))../sf_slice/config.mk
export DESIGN_NICKNAME = sf_slice_b
