* tpmon temperature and process monitor, black box for LVS

.SUBCKT tpmon start ack ready temp[11] temp[10] temp[9] temp[8] temp[7]
+ temp[6] temp[5] temp[4] temp[3] temp[2] temp[1] temp[0] ro_count[9]
+ ro_count[8] ro_count[7] ro_count[6] ro_count[5] ro_count[4] ro_count[3]
+ ro_count[2] ro_count[1] ro_count[0] AVDD AVSS
*.PININFO start:I ack:I ready:O temp[11]:O temp[10]:O temp[9]:O temp[8]:O temp[7]:O temp[6]:O temp[5]:O temp[4]:O temp[3]:O temp[2]:O temp[1]:O temp[0]:O ro_count[9]:O ro_count[8]:O ro_count[7]:O ro_count[6]:O ro_count[5]:O ro_count[4]:O ro_count[3]:O ro_count[2]:O ro_count[1]:O ro_count[0]:O AVDD:B AVSS:B
.ENDS tpmon
