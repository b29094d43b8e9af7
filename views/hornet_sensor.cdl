.SUBCKT hornet_sensor clk start sel[1] sel[0] code[9] code[8] code[7] code[6] code[5] code[4] code[3] code[2] code[1] code[0] done VDD_SNS VSS
*.PININFO clk:I start:I sel[1]:I sel[0]:I code[9]:O code[8]:O code[7]:O code[6]:O code[5]:O code[4]:O code[3]:O code[2]:O code[1]:O code[0]:O done:O VDD_SNS:B VSS:B
.ENDS
