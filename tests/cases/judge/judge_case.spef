*SPEF "IEEE 1481-1998"
*DESIGN "judge_case"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
rst_n I
in_a I
out_y O
out_z O

*D_NET clk 0.0080
*CONN
*P clk I
*I r1:CLK I *D sg13g2_dfrbpq_1
*I r2:CLK I *D sg13g2_dfrbpq_1
*I r3:CLK I *D sg13g2_dfrbpq_1
*I k1:A I *D sg13g2_dlygate4sd3_1
*CAP
1 clk:1 0.0080
*RES
1 clk clk:1 12.0
2 clk:1 r1:CLK 8.0
3 clk:1 r2:CLK 8.0
4 clk:1 r3:CLK 8.0
5 clk:1 k1:A 8.0
*END

*D_NET rst_n 0.0060
*CONN
*P rst_n I
*I r1:RESET_B I *D sg13g2_dfrbpq_1
*I r2:RESET_B I *D sg13g2_dfrbpq_1
*I r3:RESET_B I *D sg13g2_dfrbpq_1
*I r4:RESET_B I *D sg13g2_dfrbpq_1
*CAP
1 rst_n:1 0.0060
*RES
1 rst_n rst_n:1 10.0
2 rst_n:1 r1:RESET_B 6.0
3 rst_n:1 r2:RESET_B 6.0
4 rst_n:1 r3:RESET_B 6.0
5 rst_n:1 r4:RESET_B 6.0
*END

*D_NET in_a 0.0020
*CONN
*P in_a I
*I r1:D I *D sg13g2_dfrbpq_1
*CAP
1 in_a:1 0.0020
*RES
1 in_a in_a:1 5.0
2 in_a:1 r1:D 5.0
*END

*D_NET q1 0.0050
*CONN
*I r1:Q O *D sg13g2_dfrbpq_1
*I c1:A I *D sg13g2_dlygate4sd3_1
*I r4:D I *D sg13g2_dfrbpq_1
*I u_fan:A I *D sg13g2_buf_1
*I u_heavy:A I *D sg13g2_buf_1
*CAP
1 q1:1 0.0050
*RES
1 r1:Q q1:1 9.0
2 q1:1 c1:A 6.0
3 q1:1 r4:D 6.0
4 q1:1 u_fan:A 6.0
5 q1:1 u_heavy:A 6.0
*END

*D_NET d1 0.0015
*CONN
*I c1:X O *D sg13g2_dlygate4sd3_1
*I c2:A I *D sg13g2_dlygate4sd3_1
*CAP
1 d1:1 0.0015
*RES
1 c1:X d1:1 4.0
2 d1:1 c2:A 4.0
*END

*D_NET d2 0.0015
*CONN
*I c2:X O *D sg13g2_dlygate4sd3_1
*I c3:A I *D sg13g2_dlygate4sd3_1
*CAP
1 d2:1 0.0015
*RES
1 c2:X d2:1 4.0
2 d2:1 c3:A 4.0
*END

*D_NET d3 0.0015
*CONN
*I c3:X O *D sg13g2_dlygate4sd3_1
*I c4:A I *D sg13g2_dlygate4sd3_1
*CAP
1 d3:1 0.0015
*RES
1 c3:X d3:1 4.0
2 d3:1 c4:A 4.0
*END

*D_NET d4 0.0030
*CONN
*I c4:X O *D sg13g2_dlygate4sd3_1
*I r2:D I *D sg13g2_dfrbpq_1
*I r3:D I *D sg13g2_dfrbpq_1
*CAP
1 d4:1 0.0030
*RES
1 c4:X d4:1 5.0
2 d4:1 r2:D 5.0
3 d4:1 r3:D 5.0
*END

*D_NET q3 0.0015
*CONN
*I r3:Q O *D sg13g2_dfrbpq_1
*I u_out:A I *D sg13g2_buf_1
*CAP
1 q3:1 0.0015
*RES
1 r3:Q q3:1 4.0
2 q3:1 u_out:A 4.0
*END

*D_NET out_y 0.0020
*CONN
*I u_out:X O *D sg13g2_buf_1
*P out_y O
*CAP
1 out_y:1 0.0020
*RES
1 u_out:X out_y:1 5.0
2 out_y:1 out_y 5.0
*END

*D_NET ck1 0.0015
*CONN
*I k1:X O *D sg13g2_dlygate4sd3_1
*I k2:A I *D sg13g2_dlygate4sd3_1
*CAP
1 ck1:1 0.0015
*RES
1 k1:X ck1:1 4.0
2 ck1:1 k2:A 4.0
*END

*D_NET ck2 0.0015
*CONN
*I k2:X O *D sg13g2_dlygate4sd3_1
*I r4:CLK I *D sg13g2_dfrbpq_1
*CAP
1 ck2:1 0.0015
*RES
1 k2:X ck2:1 4.0
2 ck2:1 r4:CLK 4.0
*END

*D_NET fan 0.0120
*CONN
*I u_fan:X O *D sg13g2_buf_1
*I i1:A I *D sg13g2_inv_1
*I i2:A I *D sg13g2_inv_1
*I i3:A I *D sg13g2_inv_1
*I i4:A I *D sg13g2_inv_1
*I i5:A I *D sg13g2_inv_1
*I i6:A I *D sg13g2_inv_1
*I i7:A I *D sg13g2_inv_1
*I i8:A I *D sg13g2_inv_1
*I i9:A I *D sg13g2_inv_1
*CAP
1 fan:1 0.0120
*RES
1 u_fan:X fan:1 10.0
2 fan:1 i1:A 5.0
3 fan:1 i2:A 5.0
4 fan:1 i3:A 5.0
5 fan:1 i4:A 5.0
6 fan:1 i5:A 5.0
7 fan:1 i6:A 5.0
8 fan:1 i7:A 5.0
9 fan:1 i8:A 5.0
10 fan:1 i9:A 5.0
*END

*D_NET out_z 0.6000
*CONN
*I u_heavy:X O *D sg13g2_buf_1
*P out_z O
*CAP
1 out_z:1 0.6000
*RES
1 u_heavy:X out_z:1 40.0
2 out_z:1 out_z 40.0
*END
