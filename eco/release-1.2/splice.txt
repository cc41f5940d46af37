u_a.new\[0\]$_DFF_P_
u_a.new\[1\]$_DFF_P_
u_b.next$_DFF_P_
