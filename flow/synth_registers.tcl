# register arrays as flops
memory_map

# Reads past the end of the three-entry request queue select no word, and
# memory_map leaves those mux inputs undriven. They are tied to x, which is
# what the RTL reads there.
setundef -undriven -undef w:*\$rdmux*

# keep every register of the RTL
setattr -set keep 1 t:\$dff t:\$aldff
