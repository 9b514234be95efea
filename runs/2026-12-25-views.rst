2026-12-25-views: hand-off views that stand alone
=================================================

The hand-off views were written again from the routed database of run N of
2026-12-24-signoff (a copy of its ``build/itd``, the timing ECO included)
and read back in OpenSTA. ``make views NUM_CORES=4`` took 13 minutes 16
seconds, of which the read-back (``make views-check``) took about one and a
half, and ended in::

    views check: PASS

The design, the flow up to the final database and the limits are those of
run N. ``make signoff`` was not run.

Constraints
-----------

The hand-off SDC used to be a copy of the flow's, which sources the
sign-off tool's helper for the mean clock arrival and reads the flow's
environment, so no other timer could read it. ``make views`` now writes one
SDC for each mode and corner (``flow/scripts/write_sdc_views.tcl`` with the
templates in ``flow/sdc/views``). It reads the flow's SDC in an openroad
session as sign-off does, takes the early and late arrival at the register
that the helper refers the port delays to, and writes them into the port
delays as numbers::

    [INFO FLW-0986] views: func ss, clk from u_detector/u_gamma_buf/gen_window[1].entries[622]$_DFF_P_/CLK, 424.72 to 494.01 ps
    [INFO FLW-0986] views: func ss, pclk from u_cmd_cdc/request_code[0]$_DFFE_PP_/CLK, 241.01 to 275.50 ps

An input delay with a reference pin counts from the pin's late arrival for
setup and its early arrival for hold, and an output delay does the same
without a common-path credit, so the numbers reproduce it exactly. The
read-back times the final netlist and SPEF in ``sta`` with the flow SDC and
with the hand-off SDC, at SS and FF in both modes:

==================  ============================  ================================
Mode, corner        Worst difference, any group   Worst slack, registers (ps)
==================  ============================  ================================
func SS             0.04 ps                       setup +4.12, hold +35.16
func FF             0.02 ps                       setup +508.22, hold +3.27
shift SS            0.55 ps                       setup +979.17, hold +53.56
shift FF            0.26 ps                       setup +1,079.55, hold +3.27
==================  ============================  ================================

The shift figures differ by up to 0.55 ps because ``sta`` picks
``beats_left[8]`` as the register nearest the mean where openroad, which
sign-off uses, picks ``beats_left[5]``, 0.42 ps (early) and 0.55 ps (late)
apart. In shift mode neither SDC times the registers behind the clock gates,
since OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
the scan inputs reach no timed register there, and the check compares their
input arrivals instead (within 0.55 ps).

Timing models
-------------

The models that run N wrote came straight from ``write_timing_model``.
Read with the hand-off SDC in a top around the model, they were optimistic
in every port group: ``write_timing_model`` sets the derates aside, keeps
the late clock-to-output delay for both checks, and was given an ideal edge
at the clock port, and the resets' checks kept the clock latency that their
``set_max_delay -ignore_clock_latency`` leaves out. The models are now
finished by ``flow/scripts/write_models.tcl`` from figures taken on the flat
block with the port drivers (input checks with the derates, clock-to-output
delays without them, since the top derates a model's delays), and the early
delays go to ``itd_ss_min.lib`` and ``itd_ff_min.lib``, read with
``read_liberty -min``. Optimism of the model against the flat block, in ps,
before and after:

============  =============  =============  =============  =============
Group         setup SS       hold SS        setup FF       hold FF
============  =============  =============  =============  =============
``smp_in``    35.72 / 0.00   33.82 / 0.00   20.13 / 0.00   18.10 / 0.00
``smp_out``   9.54 / 0.00    15.74 / 0.00   3.86 / 0.00    10.19 / 0.00
``pri_in``    42.10 / 0.00   31.61 / 0.00   21.58 / 0.00   18.84 / 0.00
``pri_out``   10.98 / 0.00   12.82 / 0.00   4.91 / 0.00    8.60 / 0.00
``ext_in``    38.19 / 0.00   31.35 / 0.00   20.57 / 0.00   17.75 / 0.00
``ext_out``   9.33 / 0.00    15.41 / 0.00   3.63 / 0.00    9.58 / 0.00
``wdb_in``    21.04 / 0.00   32.97 / 0.00   12.28 / 0.00   17.52 / 0.00
``wdb_out``   11.40 / 0.00   15.92 / 0.00   5.27 / 0.00    9.03 / 0.00
``apb_in``    44.27 / 0.00   18.38 / 0.00   17.07 / 0.00   11.45 / 0.00
``apb_out``   8.45 / 0.00    6.53 / 0.00    3.52 / 0.00    4.08 / 0.00
``scan_in``   29.09 / 0.00   20.63 / 0.00   17.10 / 0.00   11.66 / 0.00
``scan_out``  10.01 / 0.00   13.58 / 0.00   4.47 / 0.00    8.01 / 0.00
resets        253.02 / 0.00  no hold check  141.96 / 0.00  no hold check
============  =============  =============  =============  =============

The figures are taken to the model's pins as OpenSTA sees them with the
drivers and loads of the hand-off SDC, so the agreement at those drivers and
loads is exact by construction, and the check guards the construction. With
other drivers or loads the model differs by the drivers' own delay into the
pin capacitance, which was not measured. An intermediate model, with the
figures counted from the first load pin of each port net, was still 5.7 ps
optimistic on ``apb_paddr[2]``, whose 16.3 fF port net is slower through its
wire than OpenSTA's lumped driver model at the pin.

Failures on bad input
---------------------

``flow/scripts/compare_views.py`` was run on copies of the read-back tables:

- with the hand-off SDC of func at SS read once more from a scratch copy
  whose ``smp_*`` input delay was 533 ps in place of 530, it printed
  ``FAIL sdc func ss smp_in setup: flow 158.26, hand-off 155.22`` and exited 1,
- with run N's models in place of the new ones, every port group failed at
  both corners (above) and it exited 1,
- with one table removed and one row deleted, it printed
  ``FAIL flat_shift_ff_handoff: cannot read`` and
  ``FAIL sdc func ff scan_out hold: missing`` and exited 1.

``flow/scripts/check_views.sh`` on a copy of the views without
``itd_func_ss.sdc`` printed ``flat_func_ss_handoff stopped`` and
``model_func_ss stopped``, then ``views check: FAIL``, and exited 1.

Vt mix
------

``make vt-mix ITD_CHECK_DB=build/itd/results/asap7/itd/base/6_final.odb``
printed ``vt mix: 54879 cells, RVT 65.6%, LVT 11.8%, SLVT 22.6%, other 0``
and wrote ``build/itd/views/itd_vt_mix.csv`` (36,002 RVT, 6,487 LVT, 12,390
SLVT). On the placed database it writes no file.

Not checked
-----------

The models cover the functional mode only. Shift-mode registers behind the
clock gates are timed by neither SDC in OpenSTA. No timer other than
OpenSTA has read the views, and ``make signoff`` has not been run with
these scripts.
