"""Pleiku-LNU bit-exact reference model."""
