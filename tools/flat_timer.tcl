# laypnr settings for flat timing

# Sign-off times every input of a gate on its own arc, and so does laypnr on a
# level loaded from its database. On the flat netlist read from Verilog,
# laypnr's default times inputs that it finds carrying one signal as switching
# together, which made OA331x1's C1 to Y arc 44.3 ps where its table gives 35.2
# ps, and read u_port2's path to u_verdict.g_marks[2].mark_q[5] 33.5 ps longer
# than the partition alone (flat setup -3.5 ps, +8.7 ps with each input alone,
# on the build of 853862c).
set_joint_inputs 0
