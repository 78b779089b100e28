"""Bit-exact models of Boninite-BD."""
