24aff88cab98ba6f54aaca1a2adb719d9debb3dc2634b5f9393cb31b9c2ed502  rtl/plt_clock_gate.sv
3ca2eab839dde309861830f6dfcbe2247d7d141b560c519c014dce316d7f12fd  rtl/plt_sync.sv
bd6a64b59684612aa5c4245a78ab17753cb5e2266cd73129d680035d4946c813  rtl/plt_reset_sync.sv
a9054ed710ae6298d6f25e06c36c2d0bb351e11e92e733ddd1a377a132632cc2  rtl/plt_sram_256x128.sv
53273b85583d75d0351c79f54af77fb30f17e2fc31bcab795c94bf63180a770a  rtl/plt_sram_256x32.sv
b333cd7b82412175f4efd0ae48bedb5cce782f5459067c08b8755e964909259b  rtl/plt_sram_128x64.sv
9d79ca794736e169b29df877e15d9f1a8317b9fe6eb56442b67ae4755b534e02  rtl/plt_rf_128x64.sv
98f03e654cb5f5da344993a4b9e752dfeea44b8c8703fad064070423edf2486e  rtl/plt_rf_64x64.sv
49d831689f7552e8286edcecc48c35620d217f1930edd56f05ee32b96d93653d  rtl/plt_ingest.sv
8309a763c58b5b4fb4fa87545f841c978abdbd63924252c15e7fbabe1b356412  rtl/plt_hist.sv
8f1859820e1ab8ba65b6e75084d60f7f66f0031eb510f767e4e69e3318b469b2  rtl/plt_select.sv
92e4983bd04279634f1a9a311e4a2faab805b06e112572487d978e71172edcd4  rtl/plt_side.sv
a136467c7251d3f06d61dbad79e2baacc626774d97878906aacbeb029835df58  rtl/plt_quantize.sv
e52a0b7d0d476d8d2de46b92152791d1afe3b1e10fa6acbb9b001382cfc69996  rtl/plt_escape.sv
9cf1609f4341ba03273a27b0e601558fbaaed9de3c023986ddc27adb751938dc  rtl/plt_map_column.sv
292cad3a5ce6fd14387264fbf133e000e8396b006de813831ce1bbb5bf3458ad  rtl/plt_map_tree.sv
22d68e20b46e8c09e550e5584eee1933ff087fafe23020adaeb82313d17dc076  rtl/plt_mapper.sv
19605f558f26091067af0f6b9f878c1b368f6283faed1d11972f89e17bc17518  rtl/plt_trellis.sv
a7c878632fe5b5d6e66758e8d639f0f0899a5ec0f898fea06ff3d94d19ff1a7e  rtl/plt_traceback.sv
74fc7f416c4106f33ff2c9ac40d848a14931cfe361f44651d0cb9c8b7e7e0e7c  rtl/plt_regs.sv
8df02ce54d9910b63a676d5ff627e643832c84c70199f38ade0941eea98e8ab4  rtl/plt_ring_node.sv
bc44d8ce0edc2de2ae382ff4f96d3f4aa73fedf4edfc777bc8954cc92bd4cbbf  rtl/plt_mbist.sv
b5debb9dd8b6960330f96af7e15857fa0acf5f0b0fd6360b29987d0557057f85  rtl/plt_schedule.sv
bc26dabc715e4ca5c3a56c49ecd65b9a0cf4730b3a0c06b064b8f42c90acc69a  rtl/plt_search.sv
