"""Bit-exact reference model of the Tanana-RXD detector."""
