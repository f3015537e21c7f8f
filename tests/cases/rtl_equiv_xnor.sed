/sg13g2_xor2_1 eco1_ch0_xor5 /,/;/ {
    s/sg13g2_xor2_1/sg13g2_xnor2_1/
    s/\.X(/.Y(/
}
