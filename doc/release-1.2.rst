Jaufen-LDPC release 1.2
=======================

Release 1.2 is a low-power implementation of 1.1's function that chip
integration can drop in where 1.1 sat (specification, *Low-power
derivative*). Its RTL is 1.1's patched RTL, built again through the block's
flow with ``VARIANT=lp``: its own settings (``flow/settings_lp.tcl``), 771
spare cells placed after global placement, and a clock tree of small leaves
with 1.1's insertion delay made at the root.

**Release 1.2 is not signed off.** Its release run, which starts from a clean
checkout with an empty build folder, builds 1.0 and 1.1 and compares their
DEFs with the baseline's sha256, builds the derivative and runs ``make
lp-signoff RECORD=1`` and then ``--release``, has not been made. What stands
is a development build and a whole sign-off run on it, recorded in
runs/derivative-1.2.rst.

What is built
-------------

``make lp-gds`` builds 1.1's patched sources (``make eco-source``) in
``build/lp/run``, a run folder that links the project, with the block's stage
rules and ``VARIANT=lp``. ``make lp-signoff`` adds 1.0's database for the
frozen table, the views of 1.2, the drop-in comparison with ``views/1.1``
(``make drop-in``), the whole sign-off run of ``signoff/jaufen_ldpc_lp.toml``
and the own checks: scan shift, four-state reset simulation of the netlist,
check-layout, feed points and the spare check. ``make signoff`` and ``make
eco-signoff`` build and sign off 1.0 and 1.1 as before; a rebuild of both with
this flow gave final DEFs byte-identical to the baseline run's
(runs/baseline-1.2.rst).

Development sign-off
--------------------

VERDICT

Views
-----

================================  ===============================================================
view                              1.2
================================  ===============================================================
LEF abstract                      ``views/jaufen_ldpc.lef`` (1.0's); the development build's is
                                  byte-identical, which the ``rebuilt`` check compares
Liberty, slow, typical, fast      ``views/1.2/jaufen_ldpc.{slow,typ,fast}.lib``, from the
                                  development build
GDS, SPEF, netlists               ``build/lp/run/build/flow/views`` (not committed)
SDC                               ``constraints/``, as for 1.0 and 1.1
================================  ===============================================================

Open items
----------

OPEN
