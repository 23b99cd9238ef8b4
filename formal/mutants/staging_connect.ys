# ----------------------------------------------------------------
# staging_connect.ys
# Free staging and macro read data for the sequencer
# ----------------------------------------------------------------

connect -set u_sequencer.u_pos_ram.u_macro.u_model.read_value pos_read
connect -set u_sequencer.u_motion_ram.u_macro.u_model.read_value motion_read
connect -set pos_signature u_sequencer.u_pos_ram.u_macro.u_model.signature
connect -set motion_signature u_sequencer.u_motion_ram.u_macro.u_model.signature
connect -set u_sequencer.u_staging.read_target staging_target
connect -set u_sequencer.u_staging.read_ramp staging_ramp
connect -set u_sequencer.u_staging.read_frac staging_frac
connect -set u_sequencer.u_staging.read_int staging_int
opt_clean
