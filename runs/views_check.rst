Views read-back
===============

The views step now writes one SDC for each mode and quotes the insertion delay at SS and FF in
them, and it ends with a read-back of every view (``scripts/check_views.sh``). The first runs
tried both on a stand-in of the block, because no routed database existed then; the stand-in's
figures say nothing about the block. The signed-off block's run follows them.

Stand-in
--------

The clock-tree database (``4_cts.odb`` and its SDC) of the layout run in progress, from main at
1a1f355 with that run's uncommitted flow changes, was copied into the results folder of an ECO
variant in a build folder of its own, as ``6_final.odb`` and ``6_final.sdc``. Because it is not
routed, its SPEF came from ``estimate_parasitics -placement -spef_file``, its netlist from
``write_verilog`` without physical-only cells, and its GDS from the flow's ``do-gds`` on a DEF
of it. The commands of the views target were then run by hand with ``NUM_CORES=4``: both corner
sessions of ``flow/views.tcl``, ``scripts/views_sdc.tcl`` for each mode, the copies into a views
folder and ``scripts/check_views.sh`` on it.

The four sessions took 2 min with a peak of 1.3 GB, and the check 26 s with a peak of 0.7 GB::

    views check: netlist has 551 port bits and 110342 cells
    PASS views netlist
    PASS views func_sdc
    PASS views scan_shift_sdc
    views check: LEF has 551 signal pins and supplies '{VDD power} {VSS ground}'
    PASS views lef
    views check: slow clock to output 157.5 to 360.3 ps
    PASS views slow_lib
    views check: fast clock to output 88.1 to 181.5 ps
    PASS views fast_lib
    views check: GDS top cell kudus_hrs, (0,0;440.64,110.16), 167 cells
    PASS views gds
    VIEWS PASS

The SDC of mode ``func`` begins::

    # Port delays count from the registers' mean clock arrival. Measured from the clk pin
    # with an ideal edge, on the routed block and its extraction:
    #   SS (slow)  mean 336.0 ps, registers 295.8 to 381.6 ps
    #   FF (fast)  mean 226.2 ps, registers 196.6 to 262.5 ps
    # With a propagated clock, add the corner's mean to every port delay.
    create_clock -name clk -period 909.0000 [get_ports {clk}]

On the placed database before it, the clock was still one unbuffered net. Its model gave
clock-to-output arcs down to -2,873 ps on ``scan_out`` and the FF model was not the quicker, so
the check failed there, as it should on a model that is not of a built tree.

Broken views
------------

``scripts/check_views_faults.sh`` copies the views folder (hard links), writes one view anew with
a fault, runs the check on the copy and requires it to fail in the named part. All 12 faults were
caught, in 4 min 40 s:

==============  ============================================  ==============  =================================================================
Fault           Change                                        Failed part     Message
==============  ============================================  ==============  =================================================================
lef_port        LEF without pin ``scan_in[3]``                lef             kudus_hrs.lef lacks 'scan_in[3] input' of the netlist
lef_moved_pin   ``m_axis_tlast`` moved 1 um east in the LEF   lef             LEF pin m_axis_tlast has 1 shapes, the database's 1; first
                                                                              difference 'M5 265480 0 265504 84' against 'M5 264480 0 264504 84'
lef_strap       first VDD strap left out of the LEF           lef             LEF pin VDD has 42 shapes, the database's 43
sdc_port        ``func`` SDC names ``no_such_port``           func_sdc        Warning 366: kudus_hrs_func.sdc line 1686, port 'no_such_port'
                                                                              not found.
sdc_source      ``scan_shift`` SDC sources sdc.tcl            scan_shift_sdc  scan_shift SDC sources another file
sdc_mode        ``func`` SDC holds ``scan_en`` at 1           func_sdc        func SDC holds scan_en at '1', not 0
sdc_insertion   ``func`` SDC without its FF insertion line    func_sdc        func SDC states no insertion delay at FF
lib_port        SS model with ``rst_x`` for ``rst_n``         slow_lib        kudus_hrs_slow.lib has 'rst_x input', which the netlist lacks
lib_corner      SS model copied over the FF model             fast_lib        the fast model's clock to output (157.5 to 360.3 ps) is no
                                                                              quicker than the slow one's (157.5 to 360.3 ps)
netlist_cell    one BUFx4 renamed to an unknown cell          netlist         Warning 198: module BUFx4_ASAP7_75t_X not found
spef_corner     FF SPEF differs from the SS SPEF              spef            the SS and FF SPEF files differ, though the kit has one extraction
gds_name        GDS top cell renamed                          gds             top cells ['other'], expected [kudus_hrs]
==============  ============================================  ==============  =================================================================

With ``sta`` and ``openroad`` off the PATH, every part but the GDS one failed, and a folder that
does not exist failed every part. The renamed cell also failed both SDC parts, which read the
same netlist. The first try of
``lef_moved_pin`` broke the LEF's syntax instead (its pattern matched ``DIRECTION``), and the check
failed on the parse error; the fault was mended to move the pin's shape alone.

Signed-off block
----------------

``make signoff`` at cff11cb ran the views target on the ECO's routed block, and the read-back
check passed, SPEF (213 MB from OpenRCX) included::

    views check: netlist has 551 port bits and 117848 cells
    PASS views netlist
    PASS views func_sdc
    PASS views scan_shift_sdc
    views check: LEF has 551 signal pins and supplies '{VDD power} {VSS ground}'
    PASS views lef
    views check: slow clock to output 148.4 to 242.5 ps
    PASS views slow_lib
    views check: fast clock to output 82.9 to 141.1 ps
    PASS views fast_lib
    views check: GDS top cell kudus_hrs, (0,0;440.64,110.16), 190 cells
    PASS views gds
    VIEWS PASS

The SDC files quote 298.6 ps at SS (registers 266.3 to 334.7 ps) and 189.7 ps at FF (167.8 to
219.8 ps). The LEF, both Liberty files and both SDC files are committed under ``views/`` and
listed under ``[[rebuilt]]``. The run before it (the same block without the router's patches, see
Kudus-HRS runs, Closure run) wrote them, and sign-off found the ones of this run equal::

    PASS  rebuilt      5 of 5 items passed, 1 s

Not checked
-----------

* The check reports the drivers that the SPEF leaves unannotated but does not fail on them, and
  the routed block's count was not printed.
* Each port's slack from the timing models is compared with flat timing (next section), but
  only in mode ``func`` and only at the ports' worst paths; the models' tables away from the
  constraints' slews and loads are not compared.

Timing models against flat timing
---------------------------------

``scripts/model_vs_flat.sh``, which ``make views`` now runs after the read-back, times the block
twice at each corner in OpenSTA with the same hand-off SDC of mode ``func`` and a propagated
clock: once flat (``kudus_hrs.v`` with its SPEF) and once as its Liberty model, one instance in a
wrapper. The port delays are moved to count from the corner's mean clock arrival, as the SDC's
header says. Each port's worst setup and hold slack is compared. The run fails on a session that
fails or warns, on a port that one view times and the other does not, and on any difference
beyond 10% of the corner's latest register arrival (33.5 ps at SS, 22.0 ps at FF). That is the
most the sign-off's 5% early and late derates can move a port check whose clock path is the
insertion delay. The bound was written after one port had been compared by hand (m_axi_rdata[211],
about 20 ps).

On the signed-off block (views of ``make -o eco views`` on the cff11cb block, working tree of the
commit that added the script; 2 min 4 s)::

    model vs flat: slow bound 33.5 ps (10% of the latest arrival, 334.7 ps)
    model vs flat: slow setup on 525 ports, model minus flat +6.4 ps (m_axis_tdata[29]) to +26.9 ps (m_axi_rdata[200])
    model vs flat: slow hold on 525 ports, model minus flat +8.0 ps (scan_out[1]) to +30.7 ps (m_axi_rdata[177])
    model vs flat: fast bound 22.0 ps (10% of the latest arrival, 219.8 ps)
    model vs flat: fast setup on 525 ports, model minus flat +1.7 ps (m_axis_tdata[29]) to +19.1 ps (m_axi_rvalid)
    model vs flat: fast hold on 525 ports, model minus flat +4.5 ps (scan_out[1]) to +19.0 ps (m_axi_rdata[177])
    MODEL VS FLAT PASS

The 25 ports not compared have no timed path in either view (constant outputs). **The models are
optimistic on every port**, by up to 30.7 ps of hold at SS and 19.0 ps at FF. The cause is in the
tool: ``write_timing_model`` leaves the constraints' timing derates out of every arc. A model
written from the flat block at SS with the derates and one written after ``unset_timing_derate``
were the same file, and ``m_axi_rdata[211]``'s hold arc (222.9 ps) matches the flat path without
its 5% late clock and early data. The hand-off states this (Liberty comment, integration notes);
the models were not corrected, since a single arc cannot hold the early and the late delays of
its clock and data parts.

With the SS model passed as the FF model and the other way round, the comparison failed, as it
should::

    model vs flat: slow setup on 525 ports, model minus flat -46.1 ps (scan_in[15]) to +278.9 ps (m_axis_tdata[5])
    model vs flat: slow hold on 525 ports, model minus flat -233.3 ps (m_axis_tdata[5]) to +112.8 ps (scan_in[15])
    model vs flat: slow 664 port checks beyond the bound
    ...
    model vs flat: fast 1036 port checks beyond the bound
    MODEL VS FLAT FAIL

The same work corrected the hand-off SDC files' header. It said to add the mean arrival to every
port delay; for an output, the external register captures the mean after the edge at ``clk``, so
the mean is subtracted. With the mean added to inputs and subtracted from outputs, flat slack on
six sampled ports came within 3.7 ps in hold and 42.3 ps in setup of that under the sign-off's
own constraints. Those count from one reference register's derated arrival with a driver on
``clk``, which a plain number does not express. With the mean added to outputs, setup was about
600 ps off.

Views of the block built by ``make signoff`` at 97d6385
-------------------------------------------------------

The views step of that whole run, from an empty build folder, read every view back and compared
the models with flat timing (both passed)::

    views check: netlist has 551 port bits and 118253 cells
    views check: slow clock to output 146.9 to 227.1 ps
    views check: fast clock to output 84.2 to 107.0 ps
    VIEWS PASS /var/cache/kudus_whole/build/views
    model vs flat: slow bound 39.1 ps (10% of the latest arrival, 390.6 ps)
    model vs flat: slow setup on 525 ports, model minus flat +8.3 ps (m_axis_tdata[14]) to +28.7 ps (m_axi_rvalid)
    model vs flat: slow hold on 525 ports, model minus flat +7.1 ps (scan_out[1]) to +33.0 ps (m_axi_rdata[92])
    model vs flat: fast bound 24.7 ps (10% of the latest arrival, 247.3 ps)
    model vs flat: fast setup on 525 ports, model minus flat +2.0 ps (m_axis_tdata[14]) to +19.4 ps (m_axi_rvalid)
    model vs flat: fast hold on 525 ports, model minus flat +4.8 ps (scan_out[1]) to +17.8 ps (m_axi_rdata[158])
    MODEL VS FLAT PASS

The models stay optimistic on every port, by up to 33.0 ps of hold at SS and 17.8 ps at FF. These
views are the ones committed at 1974c2d. ``scripts/check_views_faults.sh build/views`` on them
then applied its 12 faults, one broken view at a time, and the check failed on every one with the
named part (``rc=0``, 447 s)::

    PASS fault lef_port: FAIL views lef
    PASS fault lef_moved_pin: FAIL views lef
    PASS fault lef_strap: FAIL views lef
    PASS fault sdc_port: FAIL views func_sdc
    PASS fault sdc_source: FAIL views scan_shift_sdc
    PASS fault sdc_mode: FAIL views func_sdc
    PASS fault sdc_insertion: FAIL views func_sdc
    PASS fault lib_port: FAIL views slow_lib
    PASS fault lib_corner: FAIL views fast_lib
    PASS fault netlist_cell: FAIL views netlist
    PASS fault spef_corner: FAIL views spef: the SS and FF SPEF files differ, though the kit has one extraction
    PASS fault gds_name: FAIL views gds

Timing models moved to flat timing
----------------------------------

The release review found the models optimistic against flat timing on every port, by up to
33.0 ps of hold at SS and 17.8 ps at FF, while the comparison's bar let 10% of the latest register
arrival pass. We read the per-port reports of both views on the block of ``make signoff`` at
f42fea2 (the views committed at 1974c2d, which that run rebuilt unchanged). On
``m_axi_rdata[92]`` at SS the model gave +138.2 ps of hold slack, the flat block +105.2 ps, and
the flat block with ``unset_timing_derate`` +134.9 ps. The derates account for 29.8 ps of the
33.0 ps. The rest comes from the clock edge: the writer times ``clk`` from an ideal edge, while
the hand-off SDC's BUFx4 gives it a 36.6 ps transition, which a model written with that
transition showed to add 10.1 ps to the clock tree, and the BUFx4 into the extracted ``clk``
net is 4.2 ps slower than into the model's pin capacitance. Clock pessimism removal plays no
part, because the port delays count from the ideal edge. At an output the writer's one
clock-to-output arc follows the late path, and the flat early arrival lies further from it than
the derates on that arc can reach.

A model written with the derates in the session was the same file as one without them, so the
correction is a step after the writer. ``flow/views.tcl`` now writes the writer's model as
``kudus_hrs_<corner>_raw.lib``, and ``flow/views_margin.sh`` times each port of it and of the flat
block in the sessions of ``scripts/model_vs_flat.tcl``, for each data transition, and adds the
difference to the port's arcs (``flow/views_margin.tcl``). An early copy of each clock-to-output
arc was tried first, but OpenSTA timed hold on the first arc alone, so the single arc is set to
match hold and setup at the outputs keeps the gap. The comparison now reports each edge apart and
fails on any optimism above 0.05 ps, except output setup up to 26 ps (SS) and 14 ps (FF), and on
pessimism above the corner's smallest flat slack of the check (Kudus-HRS integration, Checks on
the views).

The views step was run by hand on a copy of the f42fea2 block's ECO results, in the order of the
``views`` target with ``NUM_CORES=4``. The LEF and both SDC files came out equal to the committed
ones, the read-back passed, and the comparison passed (2 min 2 s)::

    views margin: SS, 939 arcs shifted on 550 ports, 224 output transitions set by hold
    views margin: FF, 939 arcs shifted on 550 ports, 224 output transitions set by hold
    VIEWS PASS /var/cache/kudus_views_work/build/views
    model vs flat: slow optimism bar 0.05 ps (output setup 26.0 ps), pessimism bar 110.3 ps setup, 20.6 ps hold
    model vs flat: slow setup on 1050 port edges, model minus flat -0.00 ps (m_axi_rdata[203] rise) to +25.52 ps (s_axis_tready fall)
    model vs flat: slow hold on 1050 port edges, model minus flat -0.00 ps (m_axis_tdata[16] fall) to +0.00 ps (m_axis_tdata[61] fall)
    model vs flat: fast optimism bar 0.05 ps (output setup 14.0 ps), pessimism bar 272.2 ps setup, 14.9 ps hold
    model vs flat: fast setup on 1050 port edges, model minus flat -0.00 ps (m_axi_rdata[134] rise) to +13.41 ps (s_axis_tready fall)
    model vs flat: fast hold on 1050 port edges, model minus flat -0.00 ps (m_axis_tdata[34] rise) to +0.00 ps (m_axis_tdata[35] fall)
    MODEL VS FLAT PASS

Model minus flat slack, worst edge, before (the committed models) and after:

=====  =====  ==========================  ==========================
Check  Ports  Before, SS / FF (ps)        After, SS / FF (ps)
=====  =====  ==========================  ==========================
hold   in     +33.01 / +18.09             0.00 / 0.00
setup  in     +28.68 / +19.43             0.00 / 0.00
hold   out    +15.50 / +10.20             0.00 / 0.00
setup  out    +10.70 / +4.30              +25.52 / +13.41
=====  =====  ==========================  ==========================

With the committed models in place of the new ones
(``scripts/model_vs_flat.sh build/views views/kudus_hrs_slow.lib views/kudus_hrs_fast.lib``
before they were replaced), the comparison failed, as it should::

    model vs flat: slow m_axi_rdata[92] hold fall optimistic by 33.01 ps
    ...
    model vs flat: slow setup on 1050 port edges, model minus flat +8.27 ps (m_axis_tdata[14] fall) to +28.68 ps (m_axi_rvalid fall)
    model vs flat: slow hold on 1050 port edges, model minus flat +6.64 ps (scan_out[1] rise) to +33.01 ps (m_axi_rdata[92] fall)
    model vs flat: slow 1876 port checks beyond the bars
    model vs flat: fast setup on 1050 port edges, model minus flat +1.99 ps (m_axis_tdata[14] fall) to +19.43 ps (m_axi_rvalid fall)
    model vs flat: fast hold on 1050 port edges, model minus flat +4.54 ps (scan_out[1] rise) to +18.09 ps (m_axi_rdata[118] rise)
    model vs flat: fast 1876 port checks beyond the bars
    MODEL VS FLAT FAIL

With the new SS model's rise hold constraint on ``m_axi_rdata[92]`` raised by 30 ps, the
pessimism bar failed it alone::

    model vs flat: slow m_axi_rdata[92] hold rise pessimistic by 30.0 ps
    model vs flat: slow 1 port checks beyond the bars
    MODEL VS FLAT FAIL

Not checked: ``scripts/check_views_faults.sh`` was not run again, and the corrected models were compared only at the hand-off drivers and loads. Setup
at the outputs stays optimistic, by up to 25.5 ps at SS and 13.4 ps at FF, so that item of the
release review remains open with the margin in Kudus-HRS integration, Hand-off views.
