ff4150212a84658aae299f09ae82425ccf087ae950fdb2919d19df79b0a79a95  evr.sv
fd6033cc1454c59f09718ce8cc428595641cdb8cff610b0a16bd1880765db862  evr_async_fifo.sv
137d116f75a28ec154c1eb15d3152e21de6ed6849da22875942bd04fc735722c  evr_balancer.sv
b27fc3d12a8e97eaf7618a963b91dda0fa9fde3de28c5b4ab7d1ef1c4a8be9bf  evr_bist_seq.sv
970a7f9c1f153cac6022b62172e03f33d033f86e08e07790ea614869cc269c72  evr_clock_gate.sv
7d280372e0f27a5f55c6d9d8add0ea7678df07138475ec0bcdb7ed958e52c1d2  evr_config.sv
c062f469c8d76b3b763c2155799974d8c5c48bbafe6d6a0e35adf176476f243c  evr_core.sv
2480c69e6c65eeae76e3735f7bdb94c383bb9046c4bd3be3c5c7951b53f6fb3b  evr_crossbar.sv
d28bd6a4ee028650dfadc093c77eeb45d08904bdac48ab501db5164c3704a374  evr_issue.sv
7c331c08eef748962c5e9eaec28dad214ec80cd41b3844cb96118bc71b7612e2  evr_lane.sv
864839b5d82ef698b9b2242542eee1f879b258be8f05fc9e7df69bb22228b113  evr_link_in.sv
f0d35738902cb653e165825abc10f13c2ecedff8f3d5301fc408e454be3dd16c  evr_pkg.sv
de08dd288e8166d09c92223d3566713192242c9eea3a611d38942bcba5fb9e50  evr_queue_ctrl.sv
948f8149f35a00aaa3f1050c387b8f211a07097501007d0b8be31f48d5979727  evr_rate.sv
e0426263a3e4d4ae9243640491c2db7fb60d645cae5fb95eead7330602aa6842  evr_reset_handshake.sv
d4cd8ab4a74b975eb65d62ad2427c8320d0b68c61359379b0acf59da0c425cef  evr_reset_sync.sv
8e1bb324d0dd5298a8a39b41f3127fc1b876e1fed157529ff79d00bec9dc54af  evr_secded_dec.sv
a4a7019e31a82a5d4d5da275eb46ed9c9c1206ff31e449321b0b351b20d65fb8  evr_secded_enc.sv
1ba42d654650b3209ea3416cc23fa33ebdcaa69676c6499bec3039576167bd5f  evr_sram_1p.sv
9f1aebf57a8207788764d310300c7d99cb9e1d9762f82651eb24b5f17ebb9688  evr_sram_2p.sv
bbe30fce3fc4dbf59b77474003804bbf80ed19eb151a57192ef65b20ad3677e2  evr_status_out.sv
1c4e750b2a9a9c65dfadb562d6ef2d00f7c1d46d789b469cf7f3d24027825229  evr_sync.sv
