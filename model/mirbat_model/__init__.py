"""Bit-exact reference model of the Mirbat-SCL lane."""
