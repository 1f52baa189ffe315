# one bit more than the pointers have, so every bus must fail its bit count
set pointer_bits 6
