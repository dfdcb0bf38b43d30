# Wires the output of one spare inverter to its cluster's tie net.
s/INVx1_ASAP7_75t_R spare_0_0_06_inv (\.A(spare_0_0_tie_low));/INVx1_ASAP7_75t_R spare_0_0_06_inv (.A(spare_0_0_tie_low), .Y(spare_0_0_tie_low));/
