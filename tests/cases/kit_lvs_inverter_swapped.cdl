* Planted fault: the inverter's n-channel transistor with its gate and drain swapped
.SUBCKT sg13g2_inv_1 Y A VDD VSS
Mpull_down A Y VSS VSS sg13_lv_nmos w=0.74u l=0.13u
Mpull_up Y A VDD VDD sg13_lv_pmos w=1.12u l=0.13u
.ENDS
