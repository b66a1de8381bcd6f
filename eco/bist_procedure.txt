# Memory BIST of rglru_top through the TAP
#
# One step a line. Fields are separated by blanks and '#' starts a comment. Codes are
# binary with the most significant bit first, data are hexadecimal and shift in and out
# least significant bit first. Every step starts and ends in Run-Test/Idle, except reset,
# which starts anywhere.
#
#   ir_length  BITS CAPTURE           instruction register length and its Capture-IR value
#   reset      CYCLES                 TCK cycles with TMS high, then one with TMS low
#   ir         NAME CODE              Shift-IR with CODE, Capture-IR must give CAPTURE
#   dr         BITS IN OUT MASK       Shift-DR of BITS bits with IN, the bits under MASK must read OUT
#   wait       CYCLES                 TCK cycles in Run-Test/Idle
#   result     BITS IN OUT MASK       Shift-DR of the BIST status, OUT as read on a good part
#   flag       NUMBER BIT MACRO       a failing macro NUMBER sets BIT of the status as well
#
# Run clk at 800 MHz with rst_n high and test_mode and scan_en low, and send no operands or
# ring commands from the start of BIST until the status has been read.

ir_length  4  0001

reset      5
ir         IDCODE      0001
dr         32  00000000  3A1F1001  FFFFFFFF

ir         MBIST_CTRL  1000
dr         1   1         0         0
wait       250

ir         MBIST_STAT  1001
result     22  000000    000002    3FFFFF

flag   0   2  ring macro 0
flag   1   3  ring macro 1
flag   2   4  ring macro 2
flag   3   5  ring macro 3
flag   4   6  ring macro 4
flag   5   7  ring macro 5
flag   6   8  ring macro 6
flag   7   9  ring macro 7
flag   8  10  state macro of lane 0 (u_part0)
flag   9  11  state macro of lane 1 (u_part0)
flag  10  12  state macro of lane 2 (u_part1)
flag  11  13  state macro of lane 3 (u_part1)
flag  12  14  state macro of lane 4 (u_part2)
flag  13  15  state macro of lane 5 (u_part2)
flag  14  16  state macro of lane 6 (u_part3)
flag  15  17  state macro of lane 7 (u_part3)
flag  16  18  decay macro of u_part0
flag  17  19  decay macro of u_part1
flag  18  20  decay macro of u_part2
flag  19  21  decay macro of u_part3
