# the lane's last input bit is left out of the top's ports and its buffer tied low
s/input \[287:0\] mesh_in;/input [286:0] mesh_in;/
s/\.A(mesh_in\[287\])/.A(1'b0)/
