c8a809750ca35d53b55bedb2d19a1c99bd49aa1bf39cfa62bab577f8c5a1c7f0  rtl/lock_bypass_fifo.v
cdbb626b16d6800227e885bdc7b22db559f20c053c70975336c2f8c4209be342  rtl/lock_clock_gate.v
71994c28a362ec0086279d63065b67d7564c3826569db6d3a81812b6e8fa016e  rtl/lock_sram_128x64.v
f79240082664bc0adfb2d2fb5630611e06271f60e5b1a52b925c0399532a5de2  rtl/lock_dequeue_engine.v
15f3581c0dcfea78bf81f68afe84174604f42f4273ee7220ec153f04edf62bed  rtl/lock_grant_queue.v
a93bc59fa92a9d8f9ce1e1c8db73a02fff6a807abd9e08cdcd12de3349b2c3fe  rtl/lock_row_pipeline.v
8cbd7eac9509e4afddc3587501c67a0ebcb5586e0330c1c90a74c947e1850ab0  rtl/lock_row_store.v
f10b8a4e49442e9028c32630ca3f901c4a0ea7e75aa42206b6b38a0689487d5f  rtl/lock_slice_input.v
cd89058da721ca20f9ebc8ec1959843546085433d6d776e3c18a1f31027f1614  rtl/lock_slice_stats.v
2bcdefe8b707db552501e6a863021eb97e0757cb40862457c61b0f813c9c5913  rtl/lock_wait_queue.v
a5ed1dddaef62775057259590d5ee4e51ff6638ef58ee26f908016842f18312f  rtl/lock_slice.v
ed31996323e067a595a45f8a3b949fbb3a0482d217906baf264a680c86d2a343  rtl/lock_sync.v
a4c881b4f49f9550bfd0cdf1debff545239529ad27b8139d258f15891515e5c7  rtl/lock_round_robin.v
d4ef49e7cde9d6dc30557cc33ad78147dd8942547d62d9fd95572d21e673acf3  rtl/lock_context_store.v
d5f50a057dccc66ade35c6ef4be51db4de1df7c2e72c17f26bfdc7ac5db44fdd  rtl/lock_header_port.v
8961f6d9e35918d4c7eb6ce30c6090cea7a23487aebedfb7db5e0def40f7b455  rtl/lock_context_alloc.v
feb6a7f6cf52e16b68641a1b1e20fc3f11ca1f5ab4f0a2dab9e7b095f397045d  rtl/lock_lane_queue.v
3e8c81e4e96a1e176cab55671b03ac7876ac071839557c5fa545a65885b53191  rtl/lock_ingress.v
4a6c477c2302aece093e01c64b6eca2cc169118640a9c0d388d1b0db32f23320  rtl/lock_commit_table.v
e9d5d8919279db92928832e5616cb7a33a37aa2698e75111946adf32b6570b56  rtl/lock_merge.v
1943db81f8eb8d0bb320d4d2c56b588298f761dade6c4a43b7b6a58b99cebd9e  rtl/lock_response_port.v
ee0f01bd75337240ff441e5e84960a2a71e1e66b4b4fa1de8a64157f3e27a663  rtl/lock_timestamp.v
57690a90d93b7b519f14d8e5b43d0108039a349a5515667aaffc7e67a154cc0d  rtl/lock_top_registers.v
5450c341e1f7b0fad9b5f5e0a4df163393834d221c0795d7506177cba21c93ea  rtl/lock_coordinator.v
