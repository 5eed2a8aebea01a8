# Written by scripts/pin_places.py from the production revision's final DEF
# (make pins-production): every signal pin of the 80 MHz grade where
# production has it, shape for shape, in database units. Not to be
# edited by hand.
proc pin_box {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

pin_box {clk} met2 786230 0 786510 2000
pin_box {m_axis_tdata[0]} met3 1571480 1022910 1572280 1023210
pin_box {m_axis_tdata[10]} met3 1571480 1009310 1572280 1009610
pin_box {m_axis_tdata[11]} met3 1571480 1007950 1572280 1008250
pin_box {m_axis_tdata[12]} met3 1571480 1006590 1572280 1006890
pin_box {m_axis_tdata[13]} met3 1571480 1005230 1572280 1005530
pin_box {m_axis_tdata[14]} met3 1571480 1003870 1572280 1004170
pin_box {m_axis_tdata[15]} met3 1571480 1002510 1572280 1002810
pin_box {m_axis_tdata[16]} met3 1571480 1001150 1572280 1001450
pin_box {m_axis_tdata[17]} met3 1571480 999790 1572280 1000090
pin_box {m_axis_tdata[18]} met3 1571480 998430 1572280 998730
pin_box {m_axis_tdata[19]} met3 1571480 997070 1572280 997370
pin_box {m_axis_tdata[1]} met3 1571480 1021550 1572280 1021850
pin_box {m_axis_tdata[20]} met3 1571480 995710 1572280 996010
pin_box {m_axis_tdata[21]} met3 1571480 994350 1572280 994650
pin_box {m_axis_tdata[22]} met3 1571480 992990 1572280 993290
pin_box {m_axis_tdata[23]} met3 1571480 991630 1572280 991930
pin_box {m_axis_tdata[24]} met3 1571480 990270 1572280 990570
pin_box {m_axis_tdata[25]} met3 1571480 988910 1572280 989210
pin_box {m_axis_tdata[26]} met3 1571480 987550 1572280 987850
pin_box {m_axis_tdata[27]} met3 1571480 986190 1572280 986490
pin_box {m_axis_tdata[28]} met3 1571480 984830 1572280 985130
pin_box {m_axis_tdata[29]} met3 1571480 983470 1572280 983770
pin_box {m_axis_tdata[2]} met3 1571480 1020190 1572280 1020490
pin_box {m_axis_tdata[30]} met3 1571480 982110 1572280 982410
pin_box {m_axis_tdata[31]} met3 1571480 980750 1572280 981050
pin_box {m_axis_tdata[3]} met3 1571480 1018830 1572280 1019130
pin_box {m_axis_tdata[4]} met3 1571480 1017470 1572280 1017770
pin_box {m_axis_tdata[5]} met3 1571480 1016110 1572280 1016410
pin_box {m_axis_tdata[6]} met3 1571480 1014750 1572280 1015050
pin_box {m_axis_tdata[7]} met3 1571480 1013390 1572280 1013690
pin_box {m_axis_tdata[8]} met3 1571480 1012030 1572280 1012330
pin_box {m_axis_tdata[9]} met3 1571480 1010670 1572280 1010970
pin_box {m_axis_tlast} met3 1571480 978030 1572280 978330
pin_box {m_axis_tready} met3 1571480 979390 1572280 979690
pin_box {m_axis_tvalid} met3 1571480 976670 1572280 976970
pin_box {ring_clk} met2 707640 2501915 707780 2502400
pin_box {ring_in_data[0]} met2 716840 2501915 716980 2502400
pin_box {ring_in_data[1]} met2 715920 2501915 716060 2502400
pin_box {ring_in_data[2]} met2 715000 2501915 715140 2502400
pin_box {ring_in_data[3]} met2 714080 2501915 714220 2502400
pin_box {ring_in_data[4]} met2 713160 2501915 713300 2502400
pin_box {ring_in_data[5]} met2 712240 2501915 712380 2502400
pin_box {ring_in_data[6]} met2 711320 2501915 711460 2502400
pin_box {ring_in_data[7]} met2 710400 2501915 710540 2502400
pin_box {ring_in_valid} met2 709480 2501915 709620 2502400
pin_box {ring_out_data[0]} met2 725120 2501915 725260 2502400
pin_box {ring_out_data[1]} met2 724200 2501915 724340 2502400
pin_box {ring_out_data[2]} met2 723280 2501915 723420 2502400
pin_box {ring_out_data[3]} met2 722360 2501915 722500 2502400
pin_box {ring_out_data[4]} met2 721440 2501915 721580 2502400
pin_box {ring_out_data[5]} met2 720520 2501915 720660 2502400
pin_box {ring_out_data[6]} met2 719600 2501915 719740 2502400
pin_box {ring_out_data[7]} met2 718680 2501915 718820 2502400
pin_box {ring_out_valid} met2 717760 2501915 717900 2502400
pin_box {ring_rst_n} met2 708560 2501915 708700 2502400
pin_box {rst_n} met2 707640 0 707780 485
pin_box {s_axis_tdata[0]} met3 0 1520670 800 1520970
pin_box {s_axis_tdata[10]} met3 0 1507070 800 1507370
pin_box {s_axis_tdata[11]} met3 0 1505710 800 1506010
pin_box {s_axis_tdata[12]} met3 0 1504350 800 1504650
pin_box {s_axis_tdata[13]} met3 0 1502990 800 1503290
pin_box {s_axis_tdata[14]} met3 0 1501630 800 1501930
pin_box {s_axis_tdata[15]} met3 0 1500270 800 1500570
pin_box {s_axis_tdata[16]} met3 0 1498910 800 1499210
pin_box {s_axis_tdata[17]} met3 0 1497550 800 1497850
pin_box {s_axis_tdata[18]} met3 0 1496190 800 1496490
pin_box {s_axis_tdata[19]} met3 0 1494830 800 1495130
pin_box {s_axis_tdata[1]} met3 0 1519310 800 1519610
pin_box {s_axis_tdata[20]} met3 0 1493470 800 1493770
pin_box {s_axis_tdata[21]} met3 0 1492110 800 1492410
pin_box {s_axis_tdata[22]} met3 0 1490750 800 1491050
pin_box {s_axis_tdata[23]} met3 0 1489390 800 1489690
pin_box {s_axis_tdata[24]} met3 0 1488030 800 1488330
pin_box {s_axis_tdata[25]} met3 0 1486670 800 1486970
pin_box {s_axis_tdata[26]} met3 0 1485310 800 1485610
pin_box {s_axis_tdata[27]} met3 0 1483950 800 1484250
pin_box {s_axis_tdata[28]} met3 0 1482590 800 1482890
pin_box {s_axis_tdata[29]} met3 0 1481230 800 1481530
pin_box {s_axis_tdata[2]} met3 0 1517950 800 1518250
pin_box {s_axis_tdata[30]} met3 0 1479870 800 1480170
pin_box {s_axis_tdata[31]} met3 0 1478510 800 1478810
pin_box {s_axis_tdata[3]} met3 0 1516590 800 1516890
pin_box {s_axis_tdata[4]} met3 0 1515230 800 1515530
pin_box {s_axis_tdata[5]} met3 0 1513870 800 1514170
pin_box {s_axis_tdata[6]} met3 0 1512510 800 1512810
pin_box {s_axis_tdata[7]} met3 0 1511150 800 1511450
pin_box {s_axis_tdata[8]} met3 0 1509790 800 1510090
pin_box {s_axis_tdata[9]} met3 0 1508430 800 1508730
pin_box {s_axis_tlast} met3 0 1475790 800 1476090
pin_box {s_axis_tready} met3 0 1477150 800 1477450
pin_box {s_axis_tvalid} met3 0 1474430 800 1474730
pin_box {scan_en} met2 763760 0 763900 485
pin_box {scan_in[0]} met2 738920 0 739060 485
pin_box {scan_in[1]} met2 773880 0 774020 485
pin_box {scan_in[2]} met2 779400 0 779540 485
pin_box {scan_in[3]} met2 784000 0 784140 485
pin_box {scan_in[4]} met2 787680 0 787820 485
pin_box {scan_in[5]} met2 793200 0 793340 485
pin_box {scan_in[6]} met2 819880 0 820020 485
pin_box {scan_in[7]} met2 708560 0 708700 485
pin_box {scan_out[0]} met2 774800 0 774940 485
pin_box {scan_out[1]} met2 786760 0 786900 485
pin_box {scan_out[2]} met2 772040 0 772180 485
pin_box {scan_out[3]} met2 771120 0 771260 485
pin_box {scan_out[4]} met2 794120 0 794260 485
pin_box {scan_out[5]} met2 802400 0 802540 485
pin_box {scan_out[6]} met2 824480 0 824620 485
pin_box {scan_out[7]} met2 710400 0 710540 485
pin_box {test_mode} met2 709480 0 709620 485
