# deliberate test fault: the first RVT inverter of the netlist becomes a buffer
0,/INVx1_ASAP7_75t_R /s//BUFx2_ASAP7_75t_R /
