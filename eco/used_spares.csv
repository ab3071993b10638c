# Spares wired by release 1.3's metal-only change; flow/head_group/meco1.py fails if they differ from those it wires.
instance,cell,cluster,function
spare_r2c8_a21oi0,sg13g2_a21oi_1,r2c8,Y = not((count0[1] and count0[0]) or rewrite)
spare_r2c8_nand21,sg13g2_nand2_2,r2c8,Y = not(count1[1] and count1[0])
spare_r2c8_nand20,sg13g2_nand2_2,r2c8,new rewrite = not(a21oi0.Y and nand21.Y)
spare_r2c8_diode0,sg13g2_antennanp,r2c8,antenna diode on count1[1]
