Caroni-IMD design plan
======================

Caroni-IMD is the intra mode decision engine of one AVS3 encoding
pipeline. It is one flat level, ``caroni_imd``, in ASAP7 at 909 ps, with
ten SRAM macros. What the ports show is specified in the interface
specification. This plan gives the units, the pipeline, the memories,
clocking, reset and scan, the floorplan and the sizing.

Units
-----

``caroni_imd`` holds no logic of its own. The port registers sit in the
units that own the ports.

=====================  ==============  ==============================================
module                 parent          job
=====================  ==============  ==============================================
``imd_reset``          ``caroni_imd``  ``rst_n`` register and a three-stage reset tree
``imd_cmd``            ``caroni_imd``  command port, live and in-flight configuration,
                                       waiting descriptor
``imd_orig``           ``caroni_imd``  originals port, two banks of two 256x128 macros
``imd_nbr``            ``caroni_imd``  neighbor port, four write slots, top line in six
                                       256x32 macros, left column and corner in flops,
                                       credits
``imd_refb``           ``caroni_imd``  reads and pads the neighbors of a CU into the
                                       top and left arrays
``imd_pred``           ``caroni_imd``  prediction engine: context terms, tap windows,
                                       lanes, DC, plane, bilinear, IPF
``imd_pred_window``    ``imd_pred``    two-stage log shifter that picks a tap window
``imd_lane``           ``imd_pred``    one lane, weighted sum of four taps (eight lanes)
``imd_ipf``            ``imd_pred``    IPF copy of a 4x2 sub-block
``imd_seq``            ``caroni_imd``  CU control, originals reads, residuals, result
``imd_seq_walk``       ``imd_seq``     request walk over modes and 4x4 blocks
``imd_had``            ``imd_seq``     4x4 SATD, one for each copy (two instances)
``imd_rank``           ``imd_seq``     cost per mode, flag choice, best four modes
``imd_dt``             ``imd_seq``     derived-tree search and band reconstruction
``imd_res``            ``caroni_imd``  result queue and results port
``imd_sram_256x32``    ``imd_nbr``     wrapper of ``fakeram7_256x32``
``imd_sram_256x128``   ``imd_orig``    wrapper of ``fakeram_256x128``
``imd_clock_gate``     most units      wrapper of ``ICGx1_ASAP7_75t_R``
=====================  ==============  ==============================================

Shared constants and the pipeline latencies are in ``imd_pkg``.

Unit interfaces
---------------

All signals are on ``clk``. Resets inside the block are active high. A
bus of samples holds sample i in bits 10i+9..10i. "Held" means stable from
the named event until the next one.

Common ports

=============  ====  ==========================================================
signal         dir   units and meaning
=============  ====  ==========================================================
``clk``        in    every unit
``rst``        in    ``unit_rst`` bit of the unit, and ``imd_seq``'s own ``rst``
                     inside it
``port_rst``   in    ``imd_cmd``, ``imd_orig``, ``imd_nbr``, ``imd_res``: clears
                     the port flops
``rst_done``   in    ``imd_nbr``: starts the initial credit count
``scan_en``    in    every unit with a clock gate: test enable of the gates
=============  ====  ==========================================================

``imd_lane``, ``imd_ipf`` and ``imd_pred_window`` have no reset.
``imd_had``, ``imd_rank`` and ``imd_seq_walk`` have no ``scan_en``.

imd_reset

==================  ====  ======================================================
signal              dir   meaning
==================  ====  ======================================================
``rst_n``           in    block reset pin
``port_rst``        out   OR of the three stages
``unit_rst[7:0]``   out   last stage, one copy per unit: 0 ``imd_cmd``,
                          1 ``imd_orig``, 2 ``imd_nbr``, 3 ``imd_refb``,
                          4 ``imd_pred``, 5 ``imd_seq``, 6 unused, 7 ``imd_res``
``rst_done``        out   registered inverse of ``port_rst``
==================  ====  ======================================================

imd_cmd

=========================  ====  ==============================================
signal                     dir   meaning
=========================  ====  ==============================================
``cmd_valid``              in    port
``cmd_ready``              out   port, from a register
``cmd_data[63:0]``         in    port
``desc_push``              out   pulse: a descriptor was decoded (to
                                 ``imd_orig``)
``desc_beats[8:0]``        out   its W*H/16, held from ``desc_push``
``desc_wait``              out   a descriptor waits to start
``cu_start``               in    pulse from ``imd_seq``: the waiting descriptor
                                 and the live configuration are copied
``cu_tag[7:0]``            out   CU in flight, held from ``cu_start``
``cu_x[10:0]``             out   CU column in units of 4 samples
``cu_y[3:0]``              out   CU row in the CTU in units of 4 samples
``cu_wcode[2:0]``          out   W = 4 << ``cu_wcode``
``cu_hcode[2:0]``          out   H = 4 << ``cu_hcode``
``cu_avail[4:0]``          out   0 bottom-left, 1 left, 2 corner, 3 top,
                                 4 top-right
``cu_dt``                  out   search enabled
``cfg_lambda[15:0]``       out   in-flight configuration, held from
                                 ``cu_start``
``cfg_qp[5:0]``            out   QP
``cfg_rate[519:0]``        out   R[m] in bits 8m+7..8m
``cfg_split_en[5:0]``      out   bit t-1 enables split type t
``cfg_split_rate[47:0]``   out   S[t] in bits 8t-1..8t-8
=========================  ====  ==============================================

imd_orig

=====================  ====  ==================================================
signal                 dir   meaning
=====================  ====  ==================================================
``orig_valid``         in    port
``orig_ready``         out   port, from a register
``orig_data[159:0]``   in    port
``desc_push``          in    a new run of ``desc_beats`` beats starts
``desc_beats[8:0]``    in    beats in the run
``bank_ready``         out   every beat of the run is stored
``cu_start``           in    the fill bank becomes the read bank
``rd_en``              in    read one 4x4 block of the read bank
``rd_block[7:0]``      in    beat index in the CU's run
``rd_data[159:0]``     out   that beat, ``ORIG_LAT`` cycles after ``rd_en``
=====================  ====  ==================================================

imd_nbr

=====================  ====  ==================================================
signal                 dir   meaning
=====================  ====  ==================================================
``nbr_valid``          in    port
``nbr_sel[1:0]``       in    port
``nbr_addr[10:0]``     in    port
``nbr_data[39:0]``     in    port
``nbr_credit``         out   port, from a register
``left_col[639:0]``    out   left column rows 0 to 63
``corner[9:0]``        out   corner sample
``tl_req``             in    request for six top-line words w to w+5
``tl_row[7:0]``        in    macro row of word w (w div 6)
``tl_rot[2:0]``        in    macro of word w (w mod 6)
``tl_gnt``             out   same cycle: the request is taken
``tl_data[179:0]``     out   word w+j in bits 30j+29..30j, ``TL_LAT`` cycles
                             after a granted request
=====================  ====  ==================================================

Macro m reads row ``tl_row`` + 1 when m is below ``tl_rot``, and row
``tl_row`` otherwise, so six consecutive words need no divide in
``imd_nbr``.

imd_refb

=====================  ====  ==================================================
signal                 dir   meaning
=====================  ====  ==================================================
``cu_start``           in    start building for the CU in flight
``cu_x``               in    CU column
``cu_y``               in    CU row in the CTU
``cu_wcode``           in    CU width
``cu_hcode``           in    CU height
``cu_avail``           in    available segments
``left_col``           in    from ``imd_nbr``
``corner``             in    from ``imd_nbr``
``tl_req``             out   to ``imd_nbr``
``tl_row``             out   to ``imd_nbr``, registered
``tl_rot``             out   to ``imd_nbr``, registered
``tl_gnt``             in    from ``imd_nbr``
``tl_data``            in    from ``imd_nbr``
``top_arr[1289:0]``    out   T[0..128], held while ``arr_ready``
``left_arr[1289:0]``   out   L[0..128], held while ``arr_ready``
``arr_ready``          out   arrays built, low from ``cu_start`` until then
=====================  ====  ==================================================

imd_pred. A request asks for one 4x2 sub-block of one mode in the working
frame (transposed for modes 3 to 33), columns u to u+3 and rows v and v+1.

=======================  ====  ================================================
signal                   dir   meaning
=======================  ====  ================================================
``top_arr``              in    CU top array
``left_arr``             in    CU left array
``cu_wcode``             in    CU width
``cu_hcode``             in    CU height
``ctx_load``             in    pulse: take the context below and form the DC,
                               plane and bilinear terms
``ctx_part``             in    0 CU arrays, 1 a derived-tree part
``ctx_vert``             in    part of a vertical split
``ctx_off[5:0]``         in    yp (horizontal) or xp (vertical)
``ctx_w[6:0]``           in    part width, 4 to 64, also 12, 24 and 48
``ctx_h[6:0]``           in    part height, as ``ctx_w``
``ctx_recon[639:0]``     in    R[0..63], reconstruction of the part before
``ctx_ready``            out   terms formed, low from ``ctx_load`` until then
``req_valid``            in    one request
``req_mode[6:0]``        in    mode
``req_u[5:0]``           in    u, a multiple of 4
``req_v[5:0]``           in    v, a multiple of 2
``out_valid``            out   ``PRED_LAT`` cycles after ``req_valid``
``out_pred[79:0]``       out   P, sample (c, r) of the 4x2 at index 4r+c
``out_ipf[79:0]``        out   F, same order
=======================  ====  ================================================

imd_seq

=========================  ====  ==============================================
signal                     dir   meaning
=========================  ====  ==============================================
``desc_wait``              in    from ``imd_cmd``
``cu_start``               out   pulse, to ``imd_cmd``, ``imd_orig``,
                                 ``imd_refb``
``cu_tag``                 in    result tag
``cu_wcode``               in    CU width
``cu_hcode``               in    CU height
``cu_dt``                  in    run the search
``cfg_lambda``             in    to ``imd_rank``
``cfg_qp``                 in    to ``imd_dt``
``cfg_rate``               in    to ``imd_rank``
``cfg_split_en``           in    to ``imd_dt``
``cfg_split_rate``         in    to ``imd_rank``
``bank_ready``             in    from ``imd_orig``
``rd_en``                  out   to ``imd_orig``
``rd_block``               out   to ``imd_orig``
``rd_data``                in    from ``imd_orig``
``arr_ready``              in    from ``imd_refb``
``ctx_load``               out   to ``imd_pred``, from the sweep or ``imd_dt``
``ctx_part``               out   to ``imd_pred``
``ctx_vert``               out   to ``imd_pred``
``ctx_off``                out   to ``imd_pred``
``ctx_w``                  out   to ``imd_pred``
``ctx_h``                  out   to ``imd_pred``
``ctx_recon``              out   live part line of ``imd_dt``
``ctx_ready``              in    from ``imd_pred``
``req_valid``              out   from ``imd_seq_walk``
``req_mode``               out   from ``imd_seq_walk``
``req_u``                  out   from ``imd_seq_walk``
``req_v``                  out   from ``imd_seq_walk``
``out_valid``              in    from ``imd_pred``
``out_pred``               in    from ``imd_pred``
``out_ipf``                in    from ``imd_pred``
``push``                   out   to ``imd_res``
``push_data[127:0]``       out   result beat
``full``                   in    from ``imd_res``, ``push`` must wait
=========================  ====  ==============================================

imd_seq_walk

===========================  ====  ============================================
signal                       dir   meaning
===========================  ====  ============================================
``start``                    in    pulse: load the walk below
``start_list``               in    modes from ``start_modes``, else 0 upwards
``start_last_index[6:0]``    in    index of the last mode
``start_modes[27:0]``        in    up to four modes, 7 bits each
``start_x0[3:0]``            in    first block column, in 4x4 blocks
``start_y0[3:0]``            in    first block row
``start_x1[3:0]``            in    last block column
``start_y1[3:0]``            in    last block row
``start_ox[3:0]``            in    part column offset, in 4x4 blocks
``start_oy[3:0]``            in    part row offset
``start_raster``             in    raster order, else 8x8 order
``start_band``               in    band walk of ``imd_dt``
``start_hold``               in    hold the first request until ``go``
``go``                       in    context ready
``cu_wcode``                 in    CU width, for the beat index
``cu_hcode``                 in    CU height, for the beat index
``req_valid``                out   request, one half a cycle
``req_mode``                 out   mode
``req_u``                    out   sub-block column
``req_v``                    out   sub-block row
``tag_second``               out   second half of a block
``tag_trans``                out   transposed mode
``tag_mode_last``            out   last request of a mode
``tag_job_last``             out   last request of the walk
``tag_band``                 out   band request
``tag_beat[7:0]``            out   originals beat of the block
===========================  ====  ============================================

imd_had

=======================  ====  ================================================
signal                   dir   meaning
=======================  ====  ================================================
``in_valid``             in    eight residuals of one half
``in_second``            in    0 rows 0 and 1, 1 rows 2 and 3
``in_res[87:0]``         in    residual (c, r), 11 bits signed, at 11(4r+c)
``out_valid``            out   ``HAD_LAT`` cycles after the second half
``out_satd[16:0]``       out   (sum of abs + 1) >> 1
=======================  ====  ================================================

imd_rank, clocked from the gated clock of ``imd_seq``

=========================  ====  ==============================================
signal                     dir   meaning
=========================  ====  ==============================================
``clear``                  in    CU start
``cfg_lambda``             in    lambda
``cfg_rate``               in    mode rates
``cfg_split_rate``         in    split rates
``satd_valid``             in    SATD of one block, both copies
``satd_plain[16:0]``       in    SATD of P
``satd_filt[16:0]``        in    SATD of F
``satd_last``              in    last block of a mode
``satd_dt``                in    candidate of the search, not ranked
``split_valid``            in    sum of a split's parts
``split_type[2:0]``        in    its type
``split_cost[25:0]``       in    its part costs
``j_valid``                out   one cost below
``j_cost[25:0]``           out   J of a mode or candidate, or a split's cost
``j_flag``                 out   the chosen filter flag
``rank_done``              out   pulse: the best four are final
``rank_bytes[31:0]``       out   best first, mode in bits 6..0, flag in 7
``unsplit_cost[25:0]``     out   J of the best mode, 4x4 SATD
=========================  ====  ==============================================

imd_dt

=========================  ====  ==============================================
signal                     dir   meaning
=========================  ====  ==============================================
``start``                  in    pulse: search after the ranking
``cu_wcode``               in    CU width
``cu_hcode``               in    CU height
``cfg_qp``                 in    quantizer of the reconstruction
``cfg_split_en``           in    enabled types
``rank_bytes``             in    the four candidates
``unsplit_cost``           in    cost to beat
``j_valid``                in    cost of one candidate from ``imd_rank``
``j_cost``                 in    that cost
``j_flag``                 in    its flag
``split_valid``            out   a split's part costs are summed
``split_type``             out   to ``imd_rank``
``split_cost``             out   to ``imd_rank``
``ctx_load``               out   context of the next part
``ctx_part``               out   0 for part 0
``ctx_vert``               out   vertical split
``ctx_off``                out   part offset
``ctx_w``                  out   part width
``ctx_h``                  out   part height
``ctx_recon[639:0]``       out   live part line
``walk_start``             out   start a part or band walk
``walk_last_index[6:0]``   out   3 for a part, 0 for a band
``walk_modes[27:0]``       out   candidates, or the winner alone
``walk_x0[3:0]``           out   first block column
``walk_y0[3:0]``           out   first block row
``walk_x1[3:0]``           out   last block column
``walk_y1[3:0]``           out   last block row
``walk_ox[3:0]``           out   part column offset
``walk_oy[3:0]``           out   part row offset
``walk_band``              out   band walk
``req_valid``              in    request strobe, for the loop check
``req_band_last``          in    last request of a band walk
``pred_valid``             in    band half at the lane outputs
``pred_second``            in    second half
``pred_plain``             in    P of the band half
``pred_filt``              in    F of the band half
``res_valid``              in    band half at the residual register
``res_second``             in    second half
``res_band[87:0]``         in    residual of the winner's copy
``win_filt``               out   the part winner's flag
``done``                   out   pulse: search over
``dt_split[2:0]``          out   split type, 0 for none
``dt_parts[31:0]``         out   part bytes
``dt_cost[25:0]``          out   total cost
=========================  ====  ==============================================

imd_res

=======================  ====  ================================================
signal                   dir   meaning
=======================  ====  ================================================
``push``                 in    queue one result
``push_data[127:0]``     in    result beat
``full``                 out   no room, ``push`` must wait
``res_valid``            out   port, from a register
``res_ready``            in    port
``res_data[127:0]``      out   port, from a register
=======================  ====  ================================================

Pipeline
--------

The latencies seen across unit boundaries are set in ``imd_pkg``. The
every unit takes its stage counts from the package.

=============  =====  ===============================================
constant       value  span
=============  =====  ===============================================
``PRED_LAT``   9      ``req_valid`` to ``out_valid`` of ``imd_pred``
``HAD_LAT``    4      second half to ``out_satd`` of ``imd_had``
``ORIG_LAT``   2      ``rd_en`` to ``rd_data`` of ``imd_orig``
``TL_LAT``     2      ``tl_gnt`` to ``tl_data`` of ``imd_nbr``
=============  =====  ===============================================

A CU is swept mode by mode, from mode 0 to mode 64. Inside a mode the
4x4 blocks are visited in the order of the originals beats, which is
8x8 blocks in raster order with the four 4x4 blocks of each together, or
plain raster when W or H is 4. Each block goes through the lanes as two
4x2 halves, one per cycle, so a mode takes W*H/8 cycles.

Horizontal-class modes (3 to 33) run in the transposed frame. The lanes
then predict a 4x2 half that is two CU columns, ``imd_seq`` reads the
originals block column-wise to match, and the walk visits the blocks in
the order of the transposed frame. The SATD of a transposed block is
unchanged and the four 4x4 blocks of an 8x8 still come together, so one
cost path serves both classes and the final drop can group blocks in
either frame.

Prediction path
~~~~~~~~~~~~~~~

These are the stages at ``PRED_LAT`` 9. The tap windows take two stages
(stages 4 and 5) because each is a wide shifter over the arrays, and the
arrays arrive from registers in ``imd_refb`` some distance away. The
source selects and window indices are registered as one copy per group of
entries, because a single select flop drove about 2,000 loads.

=====  ===================================================================
stage  work
=====  ===================================================================
1      mode decode: class, angle and inverse angle
2      angle products (v+1)A and the side-array column terms
3      window indices and fractions
4      upper shifter levels of the windows, coefficients, edge flags and
       bilinear weights
5      lower shifter levels, edge fix, lane taps
6      lane partial products, reduced by 3:2 counters
7      lane sum and shift
8      divide by 3, clip, DC and plane select, IPF edge terms
9      IPF and output registers
=====  ===================================================================

DC, plane and bilinear use terms formed once per CU or part after
``ctx_load``, so in the sweep they take the same stages as an angular
mode. The terms take one scan step for every 16 samples, or part of 16,
of the longer side (of both sides when square). ``ctx_ready`` is high
3 cycles after ``ctx_load`` for a derived-tree part, and after 3 to 7
cycles for a CU (7 at 64x64).

Cost path
~~~~~~~~~

=========================================  ======  ======================
step                                       cycles  unit
=========================================  ======  ======================
residuals O - P and O - F                  1       ``imd_seq``
Hadamard rows                              1       ``imd_had``
Hadamard columns                           1       ``imd_had``
group sums                                 1       ``imd_had``
absolute sum and halving                   1       ``imd_had``
mode entry with the accumulated SATD       1       ``imd_rank``
rate products                              1       ``imd_rank``
costs of both flags                        1       ``imd_rank``
flag choice                                1       ``imd_rank``
insert into the best four                  1       ``imd_rank``
=========================================  ======  ======================

The mode rate is looked up a cycle ahead, and the lambda product has a
stage of its own, so no multiplier sits in the accumulate cycle.

Cycle count
~~~~~~~~~~~

A sweep takes 65 * W * H / 8 cycles plus fill. At 16x16 that is 2,080
cycles, and the goal of 2,200 leaves 120 cycles for fill and restart.
The fill below is counted from the RTL at ``PRED_LAT`` 9, with no
top-line write in the way of a reference read.

=================================================  ======
item                                               cycles
=================================================  ======
CU start (``cu_start``)                            1
reference build to ``arr_ready``                   22
arrays seen by ``imd_seq``                         1
``ctx_load`` to the first request (two steps)      3
prediction (``PRED_LAT``)                          9
residual                                           1
Hadamard (``HAD_LAT``)                             4
rank to ``rank_done``                              5
result push                                        1
return to idle                                     1
total fill                                         48
=================================================  ======

This gives about 2,128 cycles from result to result on back-to-back CUs
with the search off. The testbench measured 2,139 (``sweep16_cycles``, CI
run of commit b7cf92b), 61 cycles inside the goal. With the fill bound
and the cycles that the reference build can lose to writes (interface
specification, Throughput), the worst case at 16x16 is 2,080 + 53 + 36 =
2,169 cycles. The next CU's arrays are built only after
the current CU's search, because there is one set of arrays. The
testbench measures the period as ``sweep16_cycles``.

The search adds 4 * Wp * Hp / 8 cycles of costing per part, then the band
of four rows or columns (8 cycles at 16x16) and the loop below. At 16x16
with all six split types on, that is 768 cycles of costing and ten part
boundaries of at most 28 cycles each, about 1,050 cycles (plan figure).
Each part also waits for its last cost to leave the rank, about 18
cycles. The testbench measured 3,540 cycles from result to result for a
16x16 CU with the search on (``dt16_cycles``), so the search adds about
1,400.

Derived-tree loop
~~~~~~~~~~~~~~~~~

The loop runs from a part's last band request to the next part's first
request, and it must not take more than 20 cycles. The count includes the
reconstruction write into the part line and the context load of the next
part. An assertion in ``imd_dt`` counts the cycles and fails above 20.
As built the loop takes the following, counted from the RTL.

==================================================  ======
step                                                cycles
==================================================  ======
band half through the prediction (``PRED_LAT``)     9
residual of the winner's copy                       1
Hadamard rows and first column level                1
second column level                                 1
quantize and dequantize                             1
inverse Hadamard of the last row, two passes        2
add prediction, clip, write the live part line      1
``ctx_load`` to the first request                   4
total                                               20
==================================================  ======

Every part meets the bound with no cycle to spare, so any further
stage in the reconstruction or the prediction must be paid for inside the
loop. The bench runs every split type and the assertion has not fired.

Memories
--------

=======================  =====  =================  ===========================
macro                    count  size (um)          use
=======================  =====  =================  ===========================
``fakeram7_256x32``      6      8.36 x 42          top line, 4,608 samples
``fakeram_256x128``      4      16.72 x 84         originals, two banks of two
=======================  =====  =================  ===========================

The ten macros take 7,725 um2. The wrappers pass the macro pins straight
through. The macro returns a word after the edge that takes its address,
and the owning unit registers it once more, so ``ORIG_LAT`` and
``TL_LAT`` are 2.

Top line
~~~~~~~~

A word holds three samples in bits 29..0. Sample s is in word s div 3 at
position s mod 3, and word w is in macro w mod 6 at row w div 6. Six
consecutive words fall in six different macros and are read in one cycle,
which gives 18 samples, or 16 at any sample start.

The reference build reads the word of the first available top sample,
then eight chunks of 16 samples that cover T[1..128], whatever the CU
size. It splits the first words into macro row and rotation once per CU
and steps both for each later chunk, so the request path holds no divide.

The macros have no write mask. A 4-sample write always covers parts of
two consecutive words, which lie in two macros, so ``imd_nbr`` reads both
words, merges the new samples and writes both back in the next cycle. The
store works on one slot at a time in arrival order, and two writes to one
word can never overlap.

A reference read uses all six macros, so it collides with every
read-modify-write cycle. The write wins, except that a reference read
that has lost four cycles in a row wins the next one. A write that loses
stays in its slot and keeps its credit. A write that loses in its
write-back cycle starts again with the read, because the macro outputs
then hold the reference read.

Neighbor port
~~~~~~~~~~~~~

The write port has two register stages ahead of the four slots. The
first stage splits the top-line address (a = 9b + c, with the divide by 9
on its own), and the second decodes the first macro and aligns the
samples into slot entries. Counting the edge that takes the write as
edge 0, the entry is in its slot after edge 2. The credit leaves at the
edge that stores the write, which gives the credit timing of the
interface specification (Neighbor writes).

Command port
~~~~~~~~~~~~

``cmd_ready`` is low in the cycle after every accepted word, because a
word's type is known only once it is registered and a descriptor must
close the port before the next word.

Originals
~~~~~~~~~

The four 256x128 macros form two banks of two. A bank address holds one
4x4 block, rows 0 and 1 in one macro and rows 2 and 3 in the other (80 of
128 bits each), and 256 addresses fill a 64x64 CU. A beat is written to
both macros of the fill bank in one cycle, and the read bank returns a
whole block per read, which the sweep needs every 2 cycles. The fill bank
becomes the read bank at ``cu_start``.

Fakeram figures
~~~~~~~~~~~~~~~

The fakeram Liberty is a single typical view. Every timing figure on a
macro path is therefore an estimate, and those paths take a 10% derate.

Clocking and reset
------------------

``clk`` is the only clock. It is timed in two modes.

=========  =======  ====================  ==================================
mode       period   ``scan_en``           ports
=========  =======  ====================  ==================================
``func``   909 ps   held at 0             budgets in Timing budgets below
``shift``  10 ns    timed                 50% of the period in and out
=========  =======  ====================  ==================================

Clock gates
~~~~~~~~~~~

The units clock their registers through ``imd_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R`` with ``scan_en`` as the test enable. The trial
synthesis (run record "Trial synthesis and the lane count") has 61 gates. The enable of a gate includes the unit reset,
because a synchronous reset cannot clear flops whose clock is stopped.
The gates of the left column and the corner leave the reset out, because
reset must not change the stored neighbors.

The port registers, the reset tree and the credit logic are clocked
straight from the clock tree, because they must run in every cycle of
reset.

Clock tree budget
~~~~~~~~~~~~~~~~~

Setup at SS and hold at FF are where the tree costs time. A path between
registers of two gate branches pays the difference of their arrivals
(the skew between branches) and the 5% derates on the latency that the
two branches do not share, so with insertion delay L below the last
common buffer it pays up to S + 0.1 L at SS. The placement repair leaves
45 ps at ideal clocks (5% of the period, ``PLACE_SETUP_MARGIN``), and the
tree should take no more than that on the paths that run between
neighboring branches, where the common part reaches well below the root.

The tree builder puts the clock gates on a tree of their own and
balances it against the ungated registers with delay chains, sized where
it characterizes and not at SS. On the placed database of the first full
pass it left gate branches 79 ps apart at SS (477 to 556 ps) and 44 ps
at FF, with insertion near 515 ps at SS. We therefore build the tree in
three steps:

- Gates with more than 160 registers, or whose registers spread over
  more than 60 um in either direction, are cloned before the tree, one
  clone for each group of at most 160 registers within 60 um, found by
  halving the group along the longer side of its box. A clone shares
  the enable and the test enable of its gate and sits at the centre of
  its group, so every gate drives a local tree of one or two levels. The
  span limit came after a group of 88 registers over 147 um, where the
  tree builder left leaf buffers up to 100 um from their registers and
  64 clock pins missed the 60 ps slew limit after routing (run record
  "ECO closure").
- The tree builder then builds the tree above the gates and below each.
- The builder pads some paths from the root with delay buffers. Those on
  the path to the latest branch set the target of the balance below, and
  on the final drop three of them (86 ps at SS) put it 42 ps behind the
  base's. They are taken out one at a time, largest first, while each
  removal brings its branch earlier by at least half the buffer's delay
  and the latest branch earlier at all. A buffer that gives less is put
  back, since its loads then slow the net above by about what it gave.
- Each branch that arrives early at SS is held back by delay buffers
  (``BUFx2_ASAP7_75t_L``, about 22 ps at SS) at its gate's clock input,
  and the ungated registers at their root buffer, until the mean arrival
  of its registers is within half a buffer of the latest branch before
  balancing. A branch still more than half a buffer late after the last
  round loses its last buffer.
- Whole buffers leave the branches up to half a buffer on either side of
  the target at SS, which spreads them over about 25 ps at SS and 21 ps
  at FF on the base. The same footprint comes in three threshold
  voltages (SLVT, LVT, RVT), which differ by about 3 and 6 ps a buffer at
  SS and 1 and 2 ps at FF. Each branch still more than a quarter of a
  budget from the target at either corner gets the count and mix of
  them, one buffer more or fewer at most, that brings it nearest at both
  corners as shares of the budgets. What a mix gives is measured on the
  tree, per buffer and for the buffer next to the gate, whose slew also
  sets the gate's own delay. The FF target is the median of what each
  branch would give at FF with its SS mean on target.

Holding early branches back costs insertion delay, which we accept,
because the skew costs every path between branches in full and the
derate only a tenth of the added delay. The budget follows from what
this structure reaches on the die, whose gates lie up to 250 um from
the clock pin:

=========  ======================  ==========================
corner     insertion delay (mean)  skew between branch means
=========  ======================  ==========================
SS         500 ps                  30 ps
FF         260 ps                  20 ps
=========  ======================  ==========================

With S = 30 ps and about 400 ps of uncommon latency at SS, a path between
two distant branches can lose 70 ps, more than the 45 ps margin. Those
paths are left to the timing repair after the tree and after global
routing. At FF the 20 ps of skew is close to the 16 ps of hold slack of a
scan hop, so the hold repair after the tree buffers the hops between
branches.

``scripts/clock_tree/report.tcl`` measures both figures on a tree or a
routed database, at one corner per session, and fails above the budget.
``make clock_tree`` runs it on the tree and the routed database.

The routed clock wires move the branch means again: on the final drop
of 570b4a6 they spread over 55.1 ps at SS on sign-off's parasitics,
where the tree database had 29.4 ps (run record "The final drop routed,
its ECO stage and sign-off"). The ECO stage (``flow/eco.tcl``)
therefore balances the branches once more on sign-off's parasitics,
before its timing repairs:

- Each branch may take a chain of up to three delay buffers of the same
  footprint in SLVT, LVT and RVT at its gate's clock input, whose delays
  it measures on the earliest branch. For a pair of targets, one a
  corner, each branch takes the chain that brings its means nearest both
  as shares of the budgets above, and the stage takes the pair of targets
  that leaves the smallest spread. Below 0.7 of each budget it takes the
  fewest buffers instead, and it takes no pair that would raise the mean
  insertion delay to within 5 ps of its budget at SS or 3 ps at FF.
- The useful skew that follows delays the clocks of single registers
  that miss setup. Sign-off holds every register on a port path within
  5% of the period (45.45 ps) of their mean clock arrival, so a port
  register is delayed only while its arrival stays 5 ps inside that
  bound at SS, where every run so far had the larger figure.
- The port budgets count from the register whose clock arrives nearest
  the mean, picked when the constraints are read, so the stage reads
  them again after these steps and before its timing repairs.

The stage then routes the whole block again, which moves the slack of
paths that it never touched. On the base of 095b9d3 it had repaired hold
to 8 ps on its estimates, and sign-off then found -1.4 ps at FF on one
scan input path (run record "ECO closing round and the router's
allocator"). A closing round (``flow/eco_close.tcl``, ``make
eco_close``) follows it and makes the database that sign-off reads. It
reads sign-off's parasitics of the ECO database and swaps cells between
the kit's three threshold-voltage flavors only. A cell's flavors have the
same size, pins and obstructions in the kit's LEF and differ in their
implant layers alone, so no cell or wire moves and those parasitics stay
the result's. Each endpoint under 3 ps of setup takes the swap towards a
faster flavor, along its worst path, that raises its slack most; each
endpoint under 3 ps of hold then takes swaps towards slower flavors, and
its capturing register may take either way, since a flavor's hold time
differs. A swap is kept only where no corner's worst setup or hold slack
falls below the lesser of its figure before and the 3 ps target, and no
slew or capacitance limit is newly broken. An earlier round of this stage
that added delay buffers had to route again, and its router stopped among
the kept wires on pins without an access point (DRT-1231), so it was
replaced.

Before those mends the round brings the clock arrivals back to their
limits, since the ECO stage's reroute moves the clock wires too. It
measures the port register farthest from the mean clock arrival at all
registers, as sign-off does, and the spread of the gate branches' means
at SS and FF, as the own clock tree check does. While one misses its
target (port skew 5 ps inside its 45.45 ps bound, the branch spreads at
0.9 of the 30 and 20 ps budgets), it tries each clock buffer and gate
on the clock paths of the farthest port register and of the latest
branch at the next faster flavor, and those of the earliest branch at
the next slower one, and keeps the swap that lowers the larger of the
three figures' shares of their targets most, under the same guard. On
the final drop of af590ee four such swaps took the port skew from 47.6
to 37.8 ps and the SS spread from 31.3 to 24.7 ps (run record "Clock
arrivals in the closing round, and the final drop signed off with its
BUFx12 tree").

Reset tree
~~~~~~~~~~

``imd_reset`` registers ``rst_n`` beside its pin (``pin_rst``), then has
a central stage (``center_rst``) and a last stage with one copy per unit
(``unit_rst``). ``port_rst`` is the OR of the three stages. It clears the
ready, valid, credit and slot-pointer flops and holds them until the last
stage is released, so no port accepts a transfer while a unit behind it
is in reset. ``rst_done`` is ``port_rst`` inverted and registered.

We count the edges from the first one that samples ``rst_n`` low:

- edge 1 sets ``pin_rst``, and ``port_rst`` rises
- edge 2 clears the port flops and sets ``center_rst``
- edge 3 sets ``unit_rst``, and the gates open while ``clk`` is low
- edge 4 clears the flops of the units, gated or not

The sender therefore sees ``cmd_ready``, ``orig_ready`` and
``res_valid`` low and no credit from edge 3, as the interface specification (Reset) requires. With ``rst_n``
low for its minimum of 4 cycles, every flop is cleared by the last edge
that samples it low. The tests use exactly 4.

We count the release from the first edge that samples ``rst_n`` high as
edge 0. The three stages fall at edges 0, 1 and 2, and ``cmd_ready`` is
set at edge 3, so a command can be taken from edge 4 as the interface
specification (Reset) gives.

The left column, the corner and the top line keep their contents through
reset. A top-line write-back writes both of its words at one edge, so a
reset never leaves half a write in the macros. Writes still in the port
stages or slots are lost with their credits, as the specification states.

Initial credits
~~~~~~~~~~~~~~~

The four credits of the write slots leave as pulses in cycles 16 to 19,
counted from the first edge that samples ``rst_n`` high. The neighbor
writer sits in another partition, and its reset can be released up to 15
cycles after ours. A credit sent earlier could reach a writer that is
still in reset, and the block would then hold slots that the writer can
never use. A counter in ``imd_nbr`` starts when ``rst_done`` rises at
edge 3, loads the owed count at edge 14, and ``nbr_credit`` is high after
edges 15 to 18.

Scan
----

Scan is full, with 16 chains balanced by length to within one flop. The
trial synthesis (run record "Trial synthesis and the lane count") has
13,439 flops, which is 840 flops per chain, or 8.4 us per load at
100 MHz.

Our own odb script does the insertion, because the flow's
``scan_replace`` does not work on ASAP7.

1. After floorplan, every flop is swapped for the ``SDFHx*`` cell nearest
   in drive, with its SE pin on ``scan_en``. Placement and timing then
   see the real cells.
2. After global placement, the flops are cut into 16 groups of equal size
   by location and stitched in location order inside each group. Chain i
   starts at ``scan_in[i]`` and its last flop drives ``scan_out[i]``,
   which replaces the tie-low of the RTL.

Synthesis maps flops to cells with a QN output only, so the swap keeps
every function. ``SDFHx1`` has only QN, which means that each chain
inverts once per flop. The shift simulation runs the stitched netlist in
``shift`` mode, loads a pattern into every chain and checks ``scan_out``
against it, inverted where a chain has an odd length.

The short SI links between neighboring flops are hold paths in
``shift``, and the flow repairs hold in both modes. The macros are not in
the chains.

Floorplan
---------

Core size
~~~~~~~~~

The plan assumed 50,000 cells of about 0.16 um2, or 8,000 um2. The trial
synthesis gave 13,017 um2 of standard cells (run record "Trial synthesis
and the lane count"), and we size the core from that figure. We allow
about 3,000 um2 for the scan flops, the clock tree and timing and hold
repair, so about 16,000 um2 of cells are placed (estimate).

At 48% of the core less the macros, 16,000 um2 needs 33,300 um2 outside
the macros. With 7,725 um2 of macros the core comes to about 41,000 um2,
which at 3:2 is near 248 x 166 um. We round to the row and track grid.

=======  ====================  ===========
area     size (um)             area (um2)
=======  ====================  ===========
die      252.288 x 170.64      43,050
core     247.968 x 166.32      41,242
=======  ====================  ===========

The core less the macros is 33,517 um2, so 16,000 um2 fills 48% of it.
The final drop adds about 8% of logic, or 17,280 um2, which fills 52%.

Macro groups
~~~~~~~~~~~~

Each group is made of facing pairs, with the left macro in MY and the
right one in R0, so that both pin sides face a 10 um channel. The channel
keeps its rows for pin, hold and clock buffers, and a soft blockage keeps
other logic out of it during global placement. Pairs abut on their sides
without pins.

=============  =========================  ============  =====================
group          arrangement                size (um)     place
=============  =========================  ============  =====================
top line       three pairs in a row       80.16 x 42    south-west corner,
                                                        flush south and west
originals      two pairs in a row         86.88 x 84    north-east corner,
                                                        flush north and east
=============  =========================  ============  =====================

Halos of 5 um are placed on every macro side without pins that faces the
core. The passage between the groups, measured between halos, is
247.968 - 80.16 - 5 - 86.88 - 5 = 70.9 um, well above the 20 um that we
allow as the narrowest passage between macro groups. The halos take about
1,500 um2, which puts the density in the free rows near 50% at the base
and 54% with the final drop.

The originals group takes half the core height, and the Hadamard engines
lie directly south of it. The top-line macros are read from the north by
``imd_refb``, and the reference arrays, windows and lanes fill the middle
band, with the IPF between the lanes and the Hadamard engines. The
derived-tree unit sits between the Hadamard engines and the lanes to keep
its loop short. Cost, rank and the result register are in the south-east.

Every SRAM clock pin is a sink of the register tree with its own leaf
buffer in its channel.

Pins
~~~~

Pins on the north and south edges are on M5, and pins on the east and west
edges on M4. A pin takes two tracks.

=================  =====  ==================================================
interface          pins   edge and place
=================  =====  ==================================================
originals          162    north, a 16 um slot that ends at the originals
                          halo (162 pins at two M5 tracks take 15.6 um)
commands           66     north, a 24 um slot west of the originals slot
results            130    east, below the originals halo
neighbors          55     west, a 24 um slot just above the top-line halo,
                          near the ``imd_nbr`` port registers
clock, reset,      35     south, 20 um at the middle
scan
=================  =====  ==================================================

Outline, pins, macro placement and power grid are frozen at RTL freeze and
shared by both revisions.

Power
-----

- M1 and M2 carry the rails under the rows.
- M5 and M6 carry the straps. M5 straps run over every macro and cross its
  M4 supply pins.
- M7 straps carry the block's supply pins, where the chip grid connects.

The macros draw 42 mW (3 mW per 256x32 and 6 mW per 256x128), about
67 mA at 0.63 V. The originals group draws 24 mW of that in the north-east
corner, so the M5 strap pitch over those macros sets the drop. The limit
is 3% per rail, judged at SS, which is 18.9 mV of 0.63 V. Logic power will
come from the activity of the workload run.

Timing budgets
--------------

Budgets count from the mean clock arrival at the port registers. Every
data port is registered at the edge, so the time left inside covers only
the wire, a buffer and the flop.

==================  =======  ========  ============  =============
interface           in (ps)  out (ps)  left in (ps)  left out (ps)
==================  =======  ========  ============  =============
commands            400      400       509           509
originals           364      364       545           545
results             410      410       499           499
neighbors           591      591       318           318
clock, reset, test  400      410       509           499
==================  =======  ========  ============  =============

The neighbor port keeps only 318 ps, 35% of the cycle, because the loop
across the encoder partition is already budgeted. Its input registers load
every cycle without an enable, and they and the credit register must sit
within a few microns of their pins. At FF the minimum delays of zero make
every input a hold path, and the flow can add a delay cell between pin and
flop there. The command and originals data registers load on valid and
ready.

- Setup uncertainty 27 ps, hold uncertainty 8 ps.
- Derate 5% on cells and nets, 10% on the fakeram paths.
- Setup at SS (0.63 V, 100 C), hold at SS and FF.
- Cells are LVT first, with RVT and SLVT. SLVT stays at or below 25% of
  cells, which our own script measures.

Sizing
------

LANES can be 4, 8 or 16, the counts that tile a 4x4 block. The plan rule
was to keep 8 unless another count came more than 5,000 cells nearer
50,000 placed cells. The first flat synthesis at 8 lanes gave 105,477
cells (run record "Trial synthesis and the lane count"), and we expect
about 120,000 placed, 2.4 times the plan. By the rule, 4 lanes would be
nearer by far more than 5,000 cells.

LANES stays at 8 all the same. The 2,200-cycle goal is a locked limit and
binds at 16x16, where 4 lanes would need 65 * 256 / 4 = 4,160 cycles,
and at 4 lanes the hierarchical count would still be near 90,000.

The planned size is therefore corrected to the measured one. The first
routed database (run record "First full pass") holds 110,237 placed
cells without taps, fill and decap, of which 101,705 were placed before
the clock tree and 8,532 came with the tree, hold repair and slew repair.
The final drop adds about 8% of logic, so 101,705 * 1.08 = 109,800 cells
before the tree, and with the same 8,500 tree and repair cells about
119,000 placed. Our placed-cell check holds each revision within 10% of
its figure:

==========  ==============  ==================
revision    placed cells    band
==========  ==============  ==================
base        110,000         99,000 to 121,000
satd8       119,000         107,100 to 130,900
==========  ==============  ==================

We neither pad nor cut logic to move the count. Area recovery (plane and
bilinear terms formed by increments instead of per-lane products, and
shared index arithmetic) is left for a later revision unless a setup fix
reaches the same logic.

The utilization check holds the routed database within 2 points of 48%
at the base and 52% with the final drop. On a placed database it takes
3.4 points less, the growth from placement to routing in the first full
pass (43.4% placed, 46.8% routed).

The table compares the plan estimate per unit with the hierarchical run
of the same synthesis, whose total is 123,381 cells because flat
synthesis shares logic across unit boundaries.

=====================================  ======  =============
unit                                   plan    trial
=====================================  ======  =============
lanes and the rest of ``imd_pred``     7,000   52,834
tap windows (``imd_pred_window``)      12,000  14,714
derived tree (``imd_dt``)              9,000   14,458
reference arrays (``imd_refb``)        3,500   10,975
Hadamard engines (``imd_had`` x 2)     8,000   8,334
neighbor store (``imd_nbr``)           3,000   6,014
rank and sequencer                     2,500   8,482
commands (``imd_cmd``)                 3,000   2,932
IPF (``imd_ipf``)                      2,500   2,062
originals (``imd_orig``)               1,500   1,633
results and reset                      1,500   855
=====================================  ======  =============

The first row holds ``imd_pred`` (26,403) and ``imd_lane`` x 8
(26,431), and the rank and sequencer row holds ``imd_rank``, ``imd_seq`` and
``imd_seq_walk``. The overrun comes mostly from the prediction engine
(lanes with general multipliers for the non-angular modes and the index
arithmetic of the part arrays) and from the derived-tree reconstruction.
The plan also carried 1,000 cells of scan and clock gates and 3,000 of
hold buffers, which the synthesis does not contain.

Final drop
----------

The final drop is the satd8 revision. It adds 8x8 SATD for CUs whose
width and height are both 8 or more, in the existing cost path. Both
revisions ship, and everything in this section applies to the satd8
revision only. The rest of this plan describes the base, which is built
from the frozen files unchanged.

Cost rules
~~~~~~~~~~

The arithmetic is given in the interface specification (8x8 SATD, satd8
revision). In short:

- SATD8 = (sum of abs(H8 * r * H8) + 2) >> 2, with H8 = [[H4, H4], [H4, -H4]].
- Each mode's flag and the ranked best four come from J8, the cost with
  8x8 SATD.
- The unsplit cost is J4 of the first ranked mode, with the flag that it
  took by J8. The derived-tree parts, their winners and the split costs
  stay on 4x4 SATD, and a split is taken when its cost is lower than that
  unsplit cost and every earlier split's (review S1).
- The result's cost field carries the winning split's cost, else that
  unsplit J4. It is a 4x4 cost for every CU in both revisions.
- CUs of width or height 4 are costed as in the base.

The split is decided on 4x4 costs because the two SATDs of one residual
have no fixed ratio. A 16x16 CU whose residual is one sample of value v
in each 8x8 has an unsplit distortion of 64v by 8x8 and 32v by 4x4 (256v
and 64v before the final shifts), while a split whose reconstruction
leaves the residual unchanged has 32v by 4x4. Compared with the 8x8
unsplit cost, such a split would win whenever 32v exceeds its extra rate.
The vector case ``s1`` is this CU with v = 40, and it keeps the CU whole.

8x8 Hadamard
~~~~~~~~~~~~

The 8x8 transform of four 4x4 blocks A, B, C and E in z-order is a 2x2
butterfly over their 4x4 transforms. With P = A + B, Q = A - B,
R = C + E and S = C - E, taken over the transforms, its four quadrants
are P + R, P - R, Q + S and Q - S. Blocks come in 8x8-major order in both
frames, so the column stage outputs of the two ``imd_had`` engines feed
one ``imd_had8`` in ``imd_seq`` and no reordering is needed.

Because abs(x + y) + abs(x - y) = 2 max(abs(x), abs(y)), the sum of abs
over the 64 entries is twice the sum of max(abs(P), abs(R)) and
max(abs(Q), abs(S)) over the 16 entry positions, so

  SATD8 = (sum of max(abs(P), abs(R)) + max(abs(Q), abs(S)) + 1) >> 1

which is exactly the specification's formula. Each copy then needs two
steps of 16 entries instead of four, and one path serves both copies in
four cycles after E: plain P and R, filtered P and R, plain Q and S,
filtered Q and S.

``imd_had8`` keeps A, B, C and E of both copies as they come (15 bits per
entry). Every step reads all four blocks. The next 8x8's A can arrive two
cycles after E, while steps still read A, so A alternates between two
registers. B, C and E of the next 8x8 arrive after the last step that
reads them, because blocks are at least two cycles apart.

=====  ==============================================================
cycle  work, counted from the cycle in which E's transform is valid
=====  ==============================================================
1..4   step k: A +- B and C +- E of one copy, two 16-bit adds side by
       side behind the copy and bank muxes
2..5   one's complement magnitudes and the larger of each pair, by the
       carry of one 15-bit add
3..6   group sums of four, two carry-save levels and one add, 17 bits
4..7   step sum of the four groups, 19 bits
5..8   accumulate per copy, one 20-bit add behind a mux, starting from 1
       (the rounding term)
9      ``satd8_plain`` and ``satd8_filt`` = accumulator >> 1, for one
       cycle, the plain result held one cycle for the filtered one
=====  ==============================================================

The larger magnitude is chosen without forming either absolute value. For
x and y with one's complements mx and my and signs sx and sy, abs(x) is
not below abs(y) exactly when mx + sx > my, which is the carry of
mx + ~my + sx, and the chosen sign enters the group sum as a carry one,
as negative entries do in the 4x4 engine. The copy, bank and sign selects
of the first step are registered once per entry position, because each
steers about a hundred mux inputs, and the copies carry the keep
attribute.

The 4x4 SATD of each block is delayed by seven cycles in ``imd_had``, so
that the last block of an 8x8 carries both sums. ``HAD_LAT`` goes from 4
to 11. The 8x8 outputs are zero with the other blocks, so ``imd_rank``
adds them on every block without a tag of its own.

Rank
~~~~

``imd_rank`` keeps two more accumulators for the 8x8 sums of the plain
and filtered copies. The entry stage takes the 8x8 sums as the ranking
basis when ``cu_satd8`` is set and the block is not a search candidate,
and it carries the 4x4 sums beside them through the rate and cost stages
with the same rate terms. The flag choice picks the 4x4 cost of the same
flag as ``j_four``. ``best_four`` takes ``j_four`` whenever a mode enters
the first place, and drives ``unsplit_cost``. Search candidates and split
sums keep the 4x4 basis, so ``imd_dt`` is unchanged and the derived-tree
loop keeps its 20 cycles and its assertion. A mode's 8x8 sum stays below
2^23 (64 blocks of at most 130,944), so the 25-bit accumulators of the
base suffice.

Unit interfaces
~~~~~~~~~~~~~~~

These ports are added in the satd8 revision. All others are the base's.

imd_had

=======================  ====  ================================================
signal                   dir   meaning
=======================  ====  ================================================
``coef_valid``           out   a 4x4 transform at the column stage
``coef_bus[239:0]``      out   its entry i, signed, in bits 15i+14..15i
=======================  ====  ================================================

imd_had8, in ``imd_seq``

=======================  ====  ================================================
signal                   dir   meaning
=======================  ====  ================================================
``clk``, ``rst``         in    as ``imd_had``
``clear``                in    ``cu_start``, the next block opens an 8x8
``in_valid``             in    ``coef_valid`` of the plain engine
``in_plain[239:0]``      in    ``coef_bus`` of the plain engine
``in_filt[239:0]``       in    ``coef_bus`` of the filtered engine
``out_plain[19:0]``      out   SATD8 of the plain copy for one cycle, 9 cycles
                               after the last block's ``in_valid``, else zero
``out_filt[19:0]``       out   the same for the filtered copy
=======================  ====  ================================================

imd_rank

=========================  ====  ==============================================
signal                     dir   meaning
=========================  ====  ==============================================
``cu_satd8``               in    width and height of 8 or more, from
                                 ``imd_seq``
``satd8_plain[19:0]``      in    ``out_plain`` of ``imd_had8``
``satd8_filt[19:0]``       in    ``out_filt`` of ``imd_had8``
``unsplit_cost[25:0]``     out   J4 of the best mode with its chosen flag
=========================  ====  ==============================================

Throughput
~~~~~~~~~~

The fill of the sweep grows by 7 cycles, from 48 to 55. The workload run
on the patched RTL gives ``sweep16_cycles`` 2,146 (base 2,139), within
the 2,200 of the goal, and ``dt16_cycles`` 3,659 (base 3,540), because
each of the 17 cost passes of that CU waits 7 cycles more for its last
cost. Both figures are from the bench runs of the RTL patch of commit
4b5510d.

Size
~~~~

We count cells with a plain flat Yosys synthesis (``synth -flatten``,
generic gates, clock gates and macros as black boxes) of both file lists.
The figures are not ASAP7 cells, but the two revisions are counted the
same way.

=====================================  =========  ===========
design                                 cells      against base
=====================================  =========  ===========
base (frozen ``rtl/``)                 95,241
satd8, one 8x8 path per copy           115,668    +21.4%
satd8 as patched, commit 4b5510d       107,607    +13.0%
=====================================  =========  ===========

The first version formed all four quadrants per copy from stored A + B
and A - B, with one 8x8 path in each ``imd_had``. That path alone came to
9,246 cells per copy, twice the 4x4 engine, which is why we went to the
shared path of the max identity. In the patched RTL ``imd_had8`` holds
10,972 cells, of which 3,380 are flip-flops (2,400 of them the block
store), ``imd_rank`` grows by 1,221 and each ``imd_had`` by 145 for its
delay line.

The drop is therefore about 13% of logic against the 8% of the plan. If
the placed count grows in proportion, the satd8 revision places about
101,705 * 1.13 + 8,500 = 123,400 cells, inside the band of 107,100 to
130,900, and fills about 52.9% of the core against the 52% goal (both
estimates from the generic count). The block store is the largest part
left. Its 2,400 flops load with an enable on the free-running clock, and
ASAP7 has no enable flop, so each takes a hold mux. Five clock gates
(A bank 0, A bank 1, B, C and E, shared by both copies) would remove
those muxes, about 2,400 cells by estimate. The gates are now in the
patch (design review D3), and synthesis gives 117,596 cells and 23,180
um2 against 122,708 cells and 23,678 um2 without them. Both areas count
the ten macros (7,567.7 um2 by their Liberty): the drop's standard cells
take 15,612.5 um2 at synthesis, 18.4% more than the base's 13,187.0
(an earlier figure of 11.9% here compared the totals with the macros). The count fell by 5,112 cells, about twice the
estimate, and we have not broken the difference down.

Patch and build
~~~~~~~~~~~~~~~

The drop is a set of patches in ``eco/satd8/`` that make applies, in name
order, to a copy of ``rtl/``, ``tb/`` and ``model/`` in
``build/satd8/src``. The frozen files are never edited.

=======================  ======================================================
file                     contents
=======================  ======================================================
``rtl.patch``            ``imd_pkg`` (``HAD_LAT``), ``imd_had``, ``imd_rank``,
                         ``imd_seq`` and the new ``imd_had8.sv``
``model.patch``          8x8 SATD in the model, the satd8 results and case
                         ``s1`` in the generator, and their self-checks
``design.json``          the base file list with ``imd_had8.sv`` before
                         ``imd_had.sv``, all under ``build/satd8/src``, and
                         the bench data in ``tests/cases/satd8``
=======================  ======================================================

The testbench changes of the drop come as their own patch. The satd8
vectors are committed in ``tests/cases/satd8`` beside the base's, which do
not change. The revision is built on the frozen floorplan with the same
outline, pins, macros and grid, and it has its own sign-off configuration
(``signoff/caroni_imd_satd8.toml``) with the same limits and a ``[frozen]``
table.

The floorplan step of the drop repeats the frozen floorplan scripts on
its netlist, and ``make check_frozen`` compares macros, grid, rows, taps
and keep-outs with the base's floorplan database. Reading the base's
floorplan back as a DEF would bring no taps or grid and would apply the
DEF's nets to the new netlist.

The first build of the drop (commit b383f27, 4 threads) gave 123,197
cells and 23,738 um2 at synthesis, against 101,242 cells and 20,717 um2
for the base, so the drop adds 14.6% of cell area where the plan allowed
8%. The frozen floorplan check passed. After placement it held 122,349
cells and 53.2% of the core less the macros, against a placed target of
48.6% +-2 (our floorplan check fails it), with the worst path at +41.6
ps at ideal clocks. The routed utilization will come out near 56.6%, so
the 52% goal needs the store's clock gates of the review (D3) or more.

Verification status
~~~~~~~~~~~~~~~~~~~

The following was run on the RTL patch of commit 4b5510d with the vectors
in ``tests/cases/satd8``:

- All twelve runs of the base testbench pass on the satd8 vectors, with
  Verilator 5.046 directly and through ``signoff run --only design,bench``
  on a scratch configuration whose case folder holds the satd8 vectors.
  Together they take 22 s.
- Cases ``s1`` and ``s2`` pass. The bench of the satd8 configuration runs
  them after ``dt`` and ``modes`` (``+then=``), and after the store
  declaration fix below, 12 of 12 runs pass through ``signoff run --only
  lock,design,bench`` on ``signoff/caroni_imd_satd8.toml``
  (``sweep16_cycles`` 2,146, ``dt16_cycles`` 3,659).
- The four-state run passes on the patched copy (``XPROP PASS 3
  results``) once the A store is declared ``[2][2]`` unpacked, which
  Icarus needs to index it by a variable, and the copy holds the satd8
  vectors under the base case names.
- The frozen RTL fails ``modes`` and ``workload`` on the satd8 vectors. A
  variant that compares the splits with the J8 unsplit cost fails ``s1``
  (split 6 and cost 1,282 for 0 and 1,280). A variant that truncates SATD8
  fails ``s2`` and passes every other vector. A variant that takes the
  flag of lower J4 for the unsplit cost fails ``workload``, ``mixed``,
  ``config`` and ``edges``.
- The patched model passes its self-checks, which compare SATD8 with the
  butterfly over the 4x4 transforms and replay ``s1``, ``s2`` and three
  other satd8 cases.

- ``signoff run --only coverage`` on the same configuration reaches 99.7%
  of lines and 99.5% of branches. Nothing in ``imd_had8`` or in the
  changed lines of ``imd_rank``, ``imd_had`` and ``imd_seq`` is left
  uncovered.
- ``signoff run --only mutants`` catches 30 of 30 mutants and 18 of 20 in
  control logic. Six of them lie in ``imd_had8``, ``imd_rank`` and
  ``imd_had``, all caught. The two survivors are in base logic
  (``imd_dt`` ``z_valid`` reset, ``imd_pred`` ``pipe_active``).

Not run yet: the gate-level runs, the ASAP7 synthesis, the flow and every
timing check. The stage contents above are read from the RTL, not from a
timing report.
