# Comparisons with a constant operand go to gates here, before synth_ecp5,
# so that ABC maps them into LUTs. Otherwise alumacc turns each into a carry
# chain of one LUT cell per bit, where a few LUTs do.
select -set compare t:$lt t:$le t:$gt t:$ge
select -set variable_a @compare %ci1:+[A] w:* %i %co1:+[A] @compare %i
select -set variable_b @compare %ci1:+[B] w:* %i %co1:+[B] @compare %i
select -set constant @compare @variable_a @variable_b %i %d
techmap -map +/techmap.v @constant
select -clear
