# a report that has lost the syndrome registers of partition 2
/^REGISTERS syndrome 2 /d
