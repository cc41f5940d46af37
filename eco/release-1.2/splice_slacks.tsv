slack	min	hold	0	0.012000	u_a.new[0]$_DFF_P_/SI	u_c.last$_DFF_P_/QN
slack	min	hold	0	-0.003000	u_a.new[1]$_DFF_P_/SI	u_a.new[0]$_DFF_P_/QN
