Revision B patches
==================

Revision B is the frozen RTL with two patches, applied in this order, each with a patch of the bench (``llr_ready_tb.patch``, ``tie_tb.patch``) applied after them.
``llr_ready.patch`` changes only ``rmdec_ingest``: a beat is taken on the
``llr_ready`` of the cycle before (register ``ready_prev_q``), the RUN grant
that decides whether a beat starts a frame is delayed with it
(``ready_run_prev_q``), ready falls when fewer than 4 skid entries are free,
and while RUN is 0 ready is never 1 in two cycles in a row, so that no more
than one beat follows a stopped frame.
``tie.patch`` adds the TIE bit of STATUS: the top compares the final metrics of
slots 0 and 1 with slot 1's valid bit, ``rmdec_cdc`` holds the result in
``tie_hold`` with the same done strobe and reset as the METRIC value, and
``rmdec_ahb_regs`` keeps the sticky bit ``tie_q`` (bit 4, write one to clear).
The two patches touch different files, so a revision B with
``llr_ready.patch`` alone builds as well.

The RTL in ``rtl/`` is never patched in place. ``make revb-rtl`` copies
``rtl/``, ``tb/`` and every other path that a patch touches into
``build/revb/src`` and applies the patches of ``REVB_PATCHES`` there, and
``make revb-synth`` runs the synthesis of the frozen design on that copy into
``build/revb/synth``. Both are redone when a patch or a copied file changes. The
LLR change alone is built with
``make revb-synth REVB_PATCHES="eco/llr_ready.patch eco/llr_ready_tb.patch" REVB_BUILD=build/revb_llr``.
