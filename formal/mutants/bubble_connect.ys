# ----------------------------------------------------------------
# bubble_connect.ys
# Free staging and macro read data, one level down
# ----------------------------------------------------------------

connect -set u_safety.u_sequencer.u_pos_ram.u_macro.u_model.read_value u_safety.pos_read
connect -set u_safety.u_sequencer.u_motion_ram.u_macro.u_model.read_value u_safety.motion_read
connect -set u_safety.pos_signature u_safety.u_sequencer.u_pos_ram.u_macro.u_model.signature
connect -set u_safety.motion_signature u_safety.u_sequencer.u_motion_ram.u_macro.u_model.signature
connect -set u_safety.u_sequencer.u_staging.read_target u_safety.staging_target
connect -set u_safety.u_sequencer.u_staging.read_ramp u_safety.staging_ramp
connect -set u_safety.u_sequencer.u_staging.read_frac u_safety.staging_frac
connect -set u_safety.u_sequencer.u_staging.read_int u_safety.staging_int
opt_clean
