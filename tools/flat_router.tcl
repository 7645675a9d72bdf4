# ============================================================================
# flat_router.tcl: router settings for flat timing
# ============================================================================

# The router times the inputs of a gate that carry one signal as switching
# together, and sign-off times each arc on its own. The clock muxes (OA222)
# take each clock on two inputs. On release 1.0's group muxes the joint
# reading was 2.0 ps later at FF on the late side and moved the reference
# register's arrival by 1 ps.
set_joint_inputs 0
