# ==============================================================================
# handoff_model.tcl
# laypnr settings for the hand-off timing models
# ==============================================================================

# laypnr times inputs of a gate that share a net as switching together, and
# OpenSTA, which signs the block off, times them one by one. The early delay
# of the OA222 behind m_axi_rready was 12 ps shorter in the model for it.
set_joint_inputs 0
