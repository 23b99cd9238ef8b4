connect -set u_sequencer.u_pos_ram.u_macro.u_model.read_value pos_read
connect -set u_sequencer.u_motion_ram.u_macro.u_model.read_value motion_read
connect -set pos_signature u_sequencer.u_pos_ram.u_macro.u_model.signature
connect -set motion_signature u_sequencer.u_motion_ram.u_macro.u_model.signature
