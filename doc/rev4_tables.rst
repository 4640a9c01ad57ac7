.. This file is written by scripts/eco_plan_tables.py from the reports of run 031; do not edit it.

.. list-table:: Spares taken (run 031)
   :header-rows: 1
   :widths: 18 24 10 34 14

   * - spare
     - master
     - cluster
     - role
     - farthest pin (um)
   * - ``spare_16_12``
     - ``AOI22x1``
     - 16
     - gate change/doorbell_bit_0_aoi
     - 45.4
   * - ``spare_10_12``
     - ``AOI22x1``
     - 10
     - gate change/doorbell_bit_1_aoi
     - 25.1
   * - ``spare_17_16``
     - ``AO22x1``
     - 17
     - gate change/doorbell_error_ao
     - 44.8
   * - ``spare_17_15``
     - ``XOR2x1``
     - 17
     - gate change/doorbell_half_xor
     - 22.4
   * - ``spare_10_16``
     - ``AO22x1``
     - 10
     - gate change/doorbell_majority_ao
     - 28.8
   * - ``spare_10_15``
     - ``XOR2x1``
     - 10
     - gate change/doorbell_parity_xor
     - 45.4
   * - ``spare_17_12``
     - ``AOI22x1``
     - 17
     - gate change/doorbells_bit_0_aoi
     - 32.0
   * - ``spare_17_14``
     - ``OAI22x1``
     - 17
     - gate change/doorbells_bit_0_oai
     - 40.5
   * - ``spare_11_12``
     - ``AOI22x1``
     - 11
     - gate change/doorbells_bit_1_aoi
     - 10.0
   * - ``spare_11_14``
     - ``OAI22x1``
     - 11
     - gate change/doorbells_bit_1_oai
     - 40.4
   * - ``spare_11_9``
     - ``NOR2x1``
     - 11
     - gate change/doorbells_both_nor
     - 9.1
   * - ``spare_11_11``
     - ``AOI21x1``
     - 11
     - gate change/doorbells_carry_aoi
     - 10.5
   * - ``spare_11_4``
     - ``INVx4``
     - 11
     - gate change/doorbells_carry_inv
     - 10.4
   * - ``spare_11_15``
     - ``XOR2x1``
     - 11
     - gate change/doorbells_sum_1_xor
     - 8.0
   * - ``spare_12_12``
     - ``AOI22x1``
     - 12
     - gate change/event_bit_0_aoi
     - 32.5
   * - ``spare_26_12``
     - ``AOI22x1``
     - 26
     - gate change/event_bit_1_aoi
     - 47.8
   * - ``spare_18_16``
     - ``AO22x1``
     - 18
     - gate change/event_error_ao
     - 8.5
   * - ``spare_19_15``
     - ``XOR2x1``
     - 19
     - gate change/event_half_xor
     - 45.8
   * - ``spare_11_16``
     - ``AO22x1``
     - 11
     - gate change/event_majority_ao
     - 47.8
   * - ``spare_26_15``
     - ``XOR2x1``
     - 26
     - gate change/event_parity_xor
     - 46.4
   * - ``spare_18_12``
     - ``AOI22x1``
     - 18
     - gate change/events_bit_0_aoi
     - 10.2
   * - ``spare_18_14``
     - ``OAI22x1``
     - 18
     - gate change/events_bit_0_oai
     - 18.5
   * - ``spare_19_12``
     - ``AOI22x1``
     - 19
     - gate change/events_bit_1_aoi
     - 28.8
   * - ``spare_19_14``
     - ``OAI22x1``
     - 19
     - gate change/events_bit_1_oai
     - 28.1
   * - ``spare_18_10``
     - ``NOR2x1``
     - 18
     - gate change/events_both_nor
     - 7.8
   * - ``spare_18_11``
     - ``AOI21x1``
     - 18
     - gate change/events_carry_aoi
     - 10.0
   * - ``spare_18_4``
     - ``INVx4``
     - 18
     - gate change/events_carry_inv
     - 15.1
   * - ``spare_18_15``
     - ``XOR2x1``
     - 18
     - gate change/events_sum_1_xor
     - 21.4
   * - ``spare_10_11``
     - ``AOI21x1``
     - 10
     - gate change/read_data_1_aoi
     - 29.6
   * - ``spare_16_16``
     - ``AO22x1``
     - 16
     - gate change/read_data_2_ao
     - 18.7
   * - ``spare_11_17``
     - ``SDFHx1``
     - 11
     - new flop doorbell_drops_high
     - 25.1
   * - ``spare_18_18``
     - ``SDFHx1``
     - 18
     - new flop event_drops_high
     - 28.2
   * - ``spare_18_5``
     - ``BUFx2``
     - 18
     - tap buffer of _03395_ (101.5 ps)
     - 19.5
   * - ``spare_19_5``
     - ``BUFx2``
     - 19
     - tap buffer of net3545 (648.3 ps)
     - 40.5
   * - ``spare_11_5``
     - ``BUFx2``
     - 11
     - buffer of long net eco_rev4_014
     - 46.4

.. list-table:: New paths, setup at SS and hold at FF in ps (run 031)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - endpoint
     - setup, global route
     - setup, extracted
     - hold, global route
     - hold, extracted
   * - ``u_context_pipe/doorbell_dropped$_DFF_P_/D``
     - 764.0
     - 773.2
     - 81.6
     - 79.2
   * - ``u_go_back_n/event_dropped$_DFF_P_/D``
     - 528.7
     - 496.2
     - 111.5
     - 116.1
   * - ``u_ahb_regs/doorbells_dropped_count[0]$_DFF_P_/D``
     - 528.8
     - 520.1
     - 63.6
     - 61.3
   * - ``u_ahb_regs/doorbells_dropped_count[1]$_DFF_P_/D``
     - 560.0
     - 545.7
     - 55.6
     - 55.9
   * - ``u_ahb_regs/events_dropped_count[0]$_DFF_P_/D``
     - 561.6
     - 550.1
     - 38.8
     - 39.7
   * - ``u_ahb_regs/events_dropped_count[1]$_DFF_P_/D``
     - 546.1
     - 539.0
     - 66.9
     - 67.5
   * - ``u_ahb_regs/reg_read_data[1]$_DFFE_PP_/D``
     - 322.9
     - 324.6
     - 61.1
     - 59.4
   * - ``u_ahb_regs/reg_read_data[2]$_DFFE_PP_/D``
     - 271.9
     - 266.1
     - 109.2
     - 110.7
   * - ``spare_11_17/D``
     - 806.0
     - 806.6
     - 65.8
     - 66.3
   * - ``spare_18_18/D``
     - 540.6
     - 493.9
     - 103.7
     - 113.3

.. list-table:: Rewired pins, worst path through each in ps (run 031)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - pin
     - start setup
     - global route setup
     - extracted setup
     - start hold
     - global route hold
     - extracted hold
   * - ``u_ahb_regs/_2231_/B``
     - 101.5
     - 47.2
     - 50.2
     - 62.1
     - 82.3
     - 80.7
   * - ``u_ahb_regs/_2678_/A1``
     - 911.6
     - 869.4
     - 872.7
     - 48.9
     - 69.2
     - 67.4
   * - ``u_ahb_regs/_1952_/B``
     - 126.8
     - 54.0
     - 50.1
     - 63.8
     - 74.5
     - 74.6
   * - ``u_ahb_regs/_2650_/A1``
     - 954.2
     - 872.1
     - 873.1
     - 50.9
     - 61.5
     - 61.6
   * - ``u_ahb_regs/_2642_/A1``
     - 963.2
     - 837.6
     - 837.9
     - 40.5
     - 77.7
     - 76.1
   * - ``u_ahb_regs/_2642_/B1``
     - 962.5
     - 837.2
     - 837.5
     - 38.5
     - 75.8
     - 74.2
   * - ``u_ahb_regs/_2646_/A1``
     - 1002.2
     - 920.2
     - 918.7
     - 34.6
     - 47.6
     - 48.1
   * - ``u_ahb_regs/_2646_/B1``
     - 1002.7
     - 921.2
     - 919.7
     - 33.1
     - 46.2
     - 46.7
   * - ``spare_17_11/A2``
     - 759.4
     - -
     - -
     - 74.2
     - -
     - -

.. list-table:: Tapped nets, worst existing path through each in ps (run 031)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - net
     - start setup
     - global route setup
     - extracted setup
     - start hold
     - global route hold
     - extracted hold
   * - ``u_context_pipe/_00739_``
     - 784.0
     - 763.3
     - 755.7
     - 29.8
     - 39.7
     - 42.7
   * - ``_04958_``
     - 767.6
     - 715.8
     - 719.9
     - 22.8
     - 43.4
     - 41.2
   * - ``_04957_``
     - 753.7
     - 714.5
     - 715.2
     - 27.1
     - 42.8
     - 42.5
   * - ``net3286``
     - 468.2
     - 460.6
     - 454.9
     - 107.4
     - 113.0
     - 110.4
   * - ``net1779``
     - 651.9
     - 628.7
     - 612.5
     - 104.5
     - 114.9
     - 122.3
   * - ``_04954_``
     - 691.2
     - 636.2
     - 633.8
     - 28.3
     - 46.3
     - 47.1
   * - ``_04956_``
     - 821.0
     - 767.2
     - 760.6
     - 21.8
     - 44.0
     - 46.1
   * - ``net3565``
     - 648.3
     - 572.8
     - 564.0
     - 103.7
     - 121.6
     - 124.9
   * - ``_03395_``
     - 101.5
     - 1026.3
     - 1027.9
     - 24.7
     - 26.2
     - 25.6
   * - ``_03397_``
     - 126.8
     - 1036.0
     - 1035.3
     - 19.0
     - 26.7
     - 27.0
   * - ``u_ahb_regs/_0100_``
     - 132.9
     - 809.1
     - 812.5
     - 13.5
     - 33.1
     - 31.8
   * - ``u_ahb_regs/_0101_``
     - 163.9
     - 1034.1
     - 1035.9
     - 16.8
     - 29.3
     - 28.8
   * - ``u_ahb_regs/_0754_``
     - 101.5
     - -
     - -
     - 63.7
     - -
     - -
   * - ``u_ahb_regs/_0004_``
     - 127.9
     - 826.4
     - 826.4
     - 14.9
     - 23.9
     - 24.1
   * - ``u_ahb_regs/_0005_``
     - 157.0
     - 1027.1
     - 1026.0
     - 13.9
     - 25.4
     - 25.7
   * - ``u_ahb_regs/_0475_``
     - 126.8
     - -
     - -
     - 64.2
     - -
     - -
   * - ``net3545``
     - 648.3
     - 572.8
     - 564.0
     - 122.4
     - 154.9
     - 158.5
   * - ``spare_18_tie0``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco_rev3_006``
     - 759.4
     - -
     - -
     - 74.2
     - -
     - -
   * - ``eco_rev3_014``
     - 693.8
     - -
     - -
     - 128.9
     - -
     - -
   * - ``u_ahb_regs/_0869_``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco_rev3_read_data_2_d_new``
     - -
     - -
     - -
     - -
     - -
     - -

.. list-table:: Cells whose function goes (run 031)
   :header-rows: 1
   :widths: 40 30 30

   * - cell
     - master
     - loads on its output
   * - ``u_ahb_regs/_1845_``
     - ``INVx1``
     - 2
   * - ``u_ahb_regs/_1881_``
     - ``INVx1``
     - 2
   * - ``u_ahb_regs/_1949_``
     - ``INVx1``
     - 1
   * - ``u_ahb_regs/_1950_``
     - ``AND2x2``
     - 1
   * - ``u_ahb_regs/_1951_``
     - ``INVx1``
     - 1
   * - ``u_ahb_regs/_2228_``
     - ``INVx1``
     - 1
   * - ``u_ahb_regs/_2229_``
     - ``AND2x2``
     - 1
   * - ``u_ahb_regs/_2230_``
     - ``INVx1``
     - 1
   * - ``u_ahb_regs/_2343_``
     - ``INVx1``
     - 0
   * - ``u_ahb_regs/_2648_``
     - ``OA211x2``
     - 0
   * - ``u_ahb_regs/_2649_``
     - ``OA211x2``
     - 0
   * - ``u_ahb_regs/_2676_``
     - ``OA211x2``
     - 0
   * - ``u_ahb_regs/_2677_``
     - ``OA211x2``
     - 0
   * - ``u_context_pipe/_06652_``
     - ``MAJx2``
     - 2
   * - ``u_context_pipe/_06653_``
     - ``XOR2x1``
     - 1
   * - ``u_context_pipe/_06654_``
     - ``XOR2x1``
     - 2
   * - ``u_context_pipe/_06655_``
     - ``OR2x2``
     - 3
   * - ``u_context_pipe/_06656_``
     - ``INVx1``
     - 1
   * - ``u_context_pipe/_06657_``
     - ``OA21x2``
     - 1
   * - ``u_context_pipe/_06658_``
     - ``AO221x1``
     - 1
   * - ``u_context_pipe/_06659_``
     - ``XOR2x1``
     - 3
   * - ``u_context_pipe/_06660_``
     - ``XOR2x1``
     - 1
   * - ``u_context_pipe/_06661_``
     - ``XOR2x1``
     - 3
   * - ``u_context_pipe/_06662_``
     - ``INVx1``
     - 1
   * - ``u_context_pipe/_06663_``
     - ``AO21x1``
     - 3
   * - ``u_context_pipe/_06664_``
     - ``NAND2x1``
     - 3
   * - ``u_context_pipe/_07708_``
     - ``OA211x2``
     - 2
   * - ``u_context_pipe/_07709_``
     - ``INVx1``
     - 1
   * - ``u_context_pipe/_07710_``
     - ``AO221x1``
     - 1
   * - ``u_context_pipe/_07711_``
     - ``INVx1``
     - 1
   * - ``u_context_pipe/_07714_``
     - ``AND3x1``
     - 1
   * - ``u_context_pipe/_07715_``
     - ``OA21x2``
     - 0
   * - ``u_context_pipe/drop_backlog[0]$_DFF_P_``
     - ``SDFHx1``
     - 3
   * - ``u_context_pipe/drop_backlog[1]$_DFF_P_``
     - ``SDFHx1``
     - 5
   * - ``u_context_pipe/drop_backlog[2]$_DFF_P_``
     - ``SDFHx1``
     - 2
   * - ``u_go_back_n/_2082_``
     - ``MAJx2``
     - 2
   * - ``u_go_back_n/_2083_``
     - ``XOR2x2``
     - 1
   * - ``u_go_back_n/_2084_``
     - ``XOR2x1``
     - 2
   * - ``u_go_back_n/_2085_``
     - ``XOR2x1``
     - 2
   * - ``u_go_back_n/_2153_``
     - ``OR2x2``
     - 3
   * - ``u_go_back_n/_2154_``
     - ``INVx1``
     - 1
   * - ``u_go_back_n/_2155_``
     - ``MAJx2``
     - 1
   * - ``u_go_back_n/_2156_``
     - ``XOR2x1``
     - 3
   * - ``u_go_back_n/_2157_``
     - ``XOR2x1``
     - 2
   * - ``u_go_back_n/_2158_``
     - ``INVx1``
     - 2
   * - ``u_go_back_n/_2159_``
     - ``AO21x1``
     - 2
   * - ``u_go_back_n/_2160_``
     - ``INVx1``
     - 2
   * - ``u_go_back_n/_2161_``
     - ``OR2x2``
     - 2
   * - ``u_go_back_n/_2169_``
     - ``OA211x2``
     - 2
   * - ``u_go_back_n/_2170_``
     - ``AO32x1``
     - 1
   * - ``u_go_back_n/_2171_``
     - ``AND3x1``
     - 1
   * - ``u_go_back_n/_2172_``
     - ``OA21x2``
     - 0
   * - ``u_go_back_n/drop_backlog[0]$_DFF_P_``
     - ``SDFHx1``
     - 3
   * - ``u_go_back_n/drop_backlog[1]$_DFF_P_``
     - ``SDFHx1``
     - 3
   * - ``u_go_back_n/drop_backlog[2]$_DFF_P_``
     - ``SDFHx1``
     - 2
