7f0381a3e338c56bd9fdfcd266c0e5061b5f156fae94779614f8651bda2e9576  rtl/assens_pkg.sv
0a0c6fb5a899c9435c00832851bbbdaa421c8384bb94ef57a8fce08d07e113cd  rtl/assens_tx.sv
2c9c28bc09348fe87f50911fd970813e038c42229742c845ce4658b40f03baea  rtl/common/assens_clock_gate.sv
67d3731a11d6a736bb1ba48b94147a96cf67dcc187e358abe3177da368cd2a09  rtl/common/assens_sram_256x64.sv
4bfdfc3a9b21fa9c0dc9d3cec80b40e052c9db9d1c6368defd1a6337d1005eda  rtl/common/assens_sram_32x46.sv
4f8def2c3e02ef2226630cdb455989815576c41c09f6313c9306385bbed0b32e  rtl/common/assens_sync.sv
d0b7dd63b4d28f4ad6539ea5c54f51f870267b522b22dbc64e1399342e6e1c5c  rtl/tile/assens_hilbert.sv
be46cdf2ed64e049c66673d05770784a3930dda36b0f25ea43f8b680be508706  rtl/tile/assens_mixer.sv
29a84f62c4e0d683b1da72b4e0f1062612cbc961c2ef9a2210ba7eced91dd8e2  rtl/tile/assens_notch.sv
8edddee136bf9c075bca86a80457b2411dbc665e59787b5af88788814bc43781  rtl/tile/assens_precomp.sv
061bb1a19a8cdcdbc7a5af7e914f87be4ff585d8799b2cc08b81974d431a71d5  rtl/tile/assens_relay.sv
eb6b09d3a3a23204b390525e3aab6e6b75a02e894a29caada0c18a0a64bc6fa5  rtl/tile/assens_tile.sv
fcbe1937b558ab746da034b2ee46a470b198e5a3734c2b639328e248e8fa23cd  rtl/top/assens_adopt.sv
24b60049dfc50b46e5b3fbe3aa23dead36025bbf464450abcd5b245a733b36b7  rtl/top/assens_apb_regs.sv
2261a8b82848adca808dcef1b8ee77fa126a26476ed55995ca57f338b7d61149  rtl/top/assens_capture.sv
20be8d8ea022378ce0ccfe45c322115af0aa0491872283ddaae9124b29465772  rtl/top/assens_coef_store.sv
53557a53e303db56e64c3cda695526673d9e504ba593a63f46e8c2c5f8dcd6bc  rtl/top/assens_command.sv
7794bfa4bdc9e14a1d258bf653c39128d2f15ad119b01b7fc948f6992ad207d5  rtl/top/assens_control.sv
61a6afd9410bec755145131bf053bbeac18b9590a3bf6be6b330d4f98b95ea31  rtl/top/assens_error_capture.sv
f17ad4dfca6bc1cfa3307d4daf59fe0ef0b4e82ffcb89bdb65f6b38e174eac42  rtl/top/assens_lms.sv
2a39f750b70af976282b149266ca5619168c94095566bcc0d0f75f6a9636824c  rtl/top/assens_reset_sync.sv
b1aafc55d8cdd12c8fd309318087d661e21c00afbdc13cafdf1b6298f657579c  rtl/top/assens_round.sv
a533e8f2e6eb2bdd6c888037e03e040d5af20b5148a2d32042901c6297986405  rtl/top/assens_shadow.sv
cc2f807a1caf90f202e3673c6da39145204ce0eb9a1e9e2c50bd18e2b1c7feea  rtl/top/assens_status.sv
28fb19b531ed3a6ca65903b019b65c4251768d4ad2df7edd370fdc74b6d116d6  rtl/top/assens_wrap.sv
68a0a09d848972f96f0c7ba8b8e6bbb59957749c934816c78c57b278ce5f13b9  tb/assens_tx_tb.sv
2172af8ac3c9bdf2b1da3c10c1c3ff59eafd8f9234b9c35686c30899c61a7b14  tb/assens_tx_tb_pkg.sv
6b790b00015b30df6528fffc3442c6e28892876acc8ca756de1d6f663ee058fb  tb/models/ICGx1_ASAP7_75t_R.sv
e771299e8cbfb4ad413b3f326625f1c7499865796f3acec7850aa80ee1ffa650  tb/models/fakeram_256x64.sv
a54c54705d333b08384c2a1a2c8fad1a71a06f565e41af9a5251edb80b7385f4  tb/models/fakeram_32x46.sv
0bc971a216649661552e0abe2546d3905146066b5486af8ee03f2fda4ea995da  tb/scan/scan_shift_pkg.sv
751d3030e4e58c85cb0486df0f88d2f998664eccf2778ac34d719b8874b2ae71  tb/scan/scan_tile_tb.sv
d403c8e28fca0d3b112365369f20a0f70e79734520ea8d22ce9ba56d296b6b22  tb/scan/scan_top_tb.sv
a0cd918fbbedd7b74c3b020fca0ee4796b18901e75e7bd8ee3871ef619e0107c  tb/xprop/xprop_tile_tb.sv
1543a044737353fe832fbd72b960dfd6ee77279e7191c4453d42cacf03ebe030  tb/xprop/xprop_top_tb.sv
