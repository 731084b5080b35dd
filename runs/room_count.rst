Room count from registers
=========================

The first placement missed setup by 317 ps on the path from ``span_tvalid``
through the slot admission into the output buffer's ``out_room`` register (see
:doc:`first_placement`). The output buffer now computes the room count for
both outcomes of admission from registered state, and the late admission only
selects between them, so the span handshake no longer reaches the adder. The
rest of the RTL changed only in small ways between the two runs, and the
outline stayed the same.

============================  ====================  ====================
Figure                        First placement       Room from registers
============================  ====================  ====================
Synthesized cells             88,885                88,698
Utilization at the start      53.0%                 52.9%
Utilization after placement   56.0%                 55.9%
Cells after placement         103,406               102,899
SLVT share after placement    13.1%                 13.0%
WNS / TNS, setup (ps)         -317.0 / -660.2       18.2 / 0
WNS / TNS, hold (ps)          -14.3 / -3,910.4      -14.0 / -3,766.4
============================  ====================  ====================

The closest setup paths are now in the encoder loop of each pipe, with 18 to
33 ps to spare at the slow corner before the clock tree:

========================================================  ==========================================================  ==========
Start                                                     End                                                         Slack (ps)
========================================================  ==========================================================  ==========
``u_pipe[1].u_slice.u_enc.u_loop.quant_residual[11]``     ``u_pipe[1].u_slice.u_enc.u_loop.recon_length[6]``          18.2
``u_pipe[1].u_slice.u_enc.convert_slot[2]``               ``u_pipe[1].u_slice.u_enc.u_loop.predict_residual[35]``     19.4
``u_pipe[1].u_slice.u_enc.convert_slot[2]``               ``u_pipe[1].u_slice.u_enc.u_loop.predict_residual[85]``     23.4
``u_pipe[1].u_slice.u_dec.col_at[1][0]``                  ``u_pipe[1].u_slice.u_dec.u_aligner.start_cg_guess_s2[5]``  24.3
``u_pipe[0].u_slice.u_enc.convert_shift[0]``              ``u_pipe[0].u_slice.u_enc.u_loop.predict_residual[85]``     27.0
========================================================  ==========================================================  ==========

The worst hold paths run from the encoder line store's write-data registers
into the register-file macros (``u_enc.u_line_store.ls_wdata`` to
``u_enc_line_hi.u_macro``, -14 ps). They are repaired after the clock tree,
where the macros' clock arrival is known, and the 10 um pin channels leave
room for the hold buffers.

The placed netlist was proven equal to the RTL in two steps (synthesized
netlist against the RTL, then the placed netlist against the synthesized one,
register by register), both with exit status 0, in about a minute.
