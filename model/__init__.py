"""Signal, floating-point and bit-exact models of the positioning receiver."""
