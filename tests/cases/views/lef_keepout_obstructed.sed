# An M3 obstruction is put inside the north-east keep-out.
# expect: obstructions on M3 cover
/^    LAYER M3 ;$/a\
     RECT  210 170 212 172 ;
