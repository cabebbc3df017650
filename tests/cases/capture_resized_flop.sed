# Deliberate test case: one west port register of the released DEF
# resized from sdfrtp_1 to sdfrtp_2, which capture-unchanged must
# report as a change
/^ *- u_west_if\.frq_channel\\\[0\\\]\$_DFF_PP0_ /s/sdfrtp_1 /sdfrtp_2 /
