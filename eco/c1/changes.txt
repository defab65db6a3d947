# drop over remark in each lane of the routed C0 packer
# The fields register holds the remark flag at bit 20, the drop flag at bit 21, the class after remarking at
# bits 27:24 and the class as received at bits 31:28. Where the drop flag's next value is 1, the remark flag's
# next value becomes 0 and each class bit takes the class as received. A spare buffer carries the drop flag to
# the new gates, since their six inputs and wires on the flag's own net took its slew to 118 ps.

# lane 0
drop_0 buf - A=D:u_lane0.fields_q[21]$_DFF_P_
keep_0 inv - A=drop_0
remark_n0 inv - A=D:u_lane0.fields_q[20]$_DFF_P_
remark_0 nor u_lane0.fields_q[20]$_DFF_P_ A=drop_0 B=remark_n0
class_0_0 ao u_lane0.fields_q[24]$_DFF_P_ A1=drop_0 A2=D:u_lane0.fields_q[28]$_DFF_P_ B1=keep_0 B2=D:u_lane0.fields_q[24]$_DFF_P_
class_0_1 ao u_lane0.fields_q[25]$_DFF_P_ A1=drop_0 A2=D:u_lane0.fields_q[29]$_DFF_P_ B1=keep_0 B2=D:u_lane0.fields_q[25]$_DFF_P_
class_0_2 ao u_lane0.fields_q[26]$_DFF_P_ A1=drop_0 A2=D:u_lane0.fields_q[30]$_DFF_P_ B1=keep_0 B2=D:u_lane0.fields_q[26]$_DFF_P_
class_0_3 ao u_lane0.fields_q[27]$_DFF_P_ A1=drop_0 A2=D:u_lane0.fields_q[31]$_DFF_P_ B1=keep_0 B2=D:u_lane0.fields_q[27]$_DFF_P_

# lane 1
drop_1 buf - A=D:u_lane1.fields_q[21]$_DFF_P_
keep_1 inv - A=drop_1
remark_n1 inv - A=D:u_lane1.fields_q[20]$_DFF_P_
remark_1 nor u_lane1.fields_q[20]$_DFF_P_ A=drop_1 B=remark_n1
class_1_0 ao u_lane1.fields_q[24]$_DFF_P_ A1=drop_1 A2=D:u_lane1.fields_q[28]$_DFF_P_ B1=keep_1 B2=D:u_lane1.fields_q[24]$_DFF_P_
class_1_1 ao u_lane1.fields_q[25]$_DFF_P_ A1=drop_1 A2=D:u_lane1.fields_q[29]$_DFF_P_ B1=keep_1 B2=D:u_lane1.fields_q[25]$_DFF_P_
class_1_2 ao u_lane1.fields_q[26]$_DFF_P_ A1=drop_1 A2=D:u_lane1.fields_q[30]$_DFF_P_ B1=keep_1 B2=D:u_lane1.fields_q[26]$_DFF_P_
class_1_3 ao u_lane1.fields_q[27]$_DFF_P_ A1=drop_1 A2=D:u_lane1.fields_q[31]$_DFF_P_ B1=keep_1 B2=D:u_lane1.fields_q[27]$_DFF_P_
