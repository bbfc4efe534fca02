u_lane0/frames\[136\]$_DFF_P_/D
