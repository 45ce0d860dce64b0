# ==========================================================================
# tiny_synth.ys   Open synthesis of the link block for the tests
# ==========================================================================

read_liberty -lib {LIBERTY}
read_verilog -sv {SOURCE}
synth -top tiny_link -flatten
dfflibmap -liberty {LIBERTY}
abc -liberty {LIBERTY}
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec {OUTPUT}
