"""Bit-exact reference model of the blit engine's surface codec and slice pipe."""
