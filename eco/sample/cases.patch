diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -15,7 +15,7 @@
 
 from alwar_model import (CHANNELS, CLEAR_CYCLES, CLK_HZ, FRAME_CYCLES, GAIN_STATES,  # noqa: E402
                          LATENCY, LOOP_EDGE, MAP_SLOTS, MASK32, NCO_TONES, AlwarScc, Bank,
-                         Config, cordic, increment_of)
+                         Config, cordic, increment_of, reference)
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
@@ -658,6 +658,127 @@
     return [edge for edge, r in model.outputs if theirs.get(edge) != (r.out_i, r.out_q)]
 
 
+# A tone moved down the map right after its loop step. Frame n steps tone t
+# in slot 3 (slot 5 with LANES = 3), and the image loaded in frame n's
+# period swaps slots 0 and 3 (0 and 5), so frame n + 2 is the first frame
+# that finds t in slot 0. Slot 0 is sampled in the period from frame n + 1
+# and must already carry the increment that frame n's step set, or the step
+# first reaches t in frame n + 3. With LANES = 2 slots 0 to 2 are held, so
+# that t is the only tone that steps. The spurs sit at the bases, each
+# channel peaks at 7000 and cycles over gain states 5, 6 and 7, so that
+# frame n + 2 reads no weight word that frame n writes.
+TONE_MOVE_MAPS = {2: (1, 4, 6, 2), 3: (1, 4, 6, 3, 0, 2)}
+TONE_MOVE_SETTINGS = dict(step=3, leak=0, kp=16, ki=30)
+TONE_MOVE_GAINS = (5, 6, 7)
+TONE_MOVE_AFTER = 40
+
+
+def tone_move_gains(n):
+    return [TONE_MOVE_GAINS[(n + c) % len(TONE_MOVE_GAINS)] for c in range(CHANNELS)]
+
+
+def tone_move_case(lanes):
+    slots = 2 * lanes
+    source = 3 if lanes == 2 else slots - 1
+    rng = np.random.RandomState(1011)
+    spur_hz = [1e6 * f for f in WORKLOAD_SPUR_MHZ[lanes]]
+    tones = TONE_MOVE_MAPS[lanes]
+    tone = tones[source]
+    base = tone_bases({t: spur_hz[k] for k, t in enumerate(tones)})
+    config = Config(cancel=1, adapt=1, loop=1, tone_map=full_map(tones), base=base,
+                    **TONE_MOVE_SETTINGS)
+    if lanes == 2:
+        config = holding(config, range(source))
+    swapped = list(config.tone_map)
+    swapped[0], swapped[source] = swapped[source], swapped[0]
+    moved = replace(config, tone_map=tuple(swapped))
+
+    case = Case("tone_move", lanes, f"tone moved from slot {source} to slot 0 right after "
+                "its loop step")
+    case.start(config)
+    frame_n = after_gap(FIRST_LOAD[1])
+    case.load(*period_window(frame_n), moved)
+    spurs = random_spurs(rng, [increment_of(f) for f in spur_hz], TONE_MOVE_GAINS, (0.8, 1.0), 0.1)
+    count = (frame_n - FIRST_FRAME) // FRAME_CYCLES + TONE_MOVE_AFTER
+    schedule = [(e, tone_move_gains(n)) for n, e in enumerate(grid(FIRST_FRAME, count))]
+    case.offer(spurs.render(schedule, peak=7000.0))
+    case.end = schedule[-1][0] + LATENCY + 24
+    held = ", slots 0 to 2 held" if lanes == 2 else ""
+    later = frame_n + 2 * FRAME_CYCLES
+    case.notes = [f"map {','.join(map(str, tones))} -> {','.join(map(str, swapped[:slots]))}"
+                  f"{held}, loaded in the period of frame n at {frame_n}",
+                  f"frame n + 2 at {later} is the first under the new map, its output at "
+                  f"{later + LATENCY}",
+                  f"spurs {', '.join(f'{f / 1e6:.3f}' for f in spur_hz)} MHz at the bases, "
+                  "step {step} kp {kp} ki {ki}, gain states 5, 6, 7 in turn".format(
+                      **TONE_MOVE_SETTINGS)]
+
+    def check(model, report):
+        step_edge = frame_n + LOOP_EDGE + source
+        n0 = frame_at(model, frame_n)
+        n1 = frame_at(model, frame_n + FRAME_CYCLES)
+        n2 = frame_at(model, frame_n + 2 * FRAME_CYCLES)
+        require(n1.tones[source] == tone and n2.tones[0] == tone,
+                f"tone {tone} not first in slot 0 at frame n + 2 ({n2.edge})")
+        before, after = model.trim_at(tone, step_edge - 1), model.trim_at(tone, step_edge)
+        require(steps_of(model, tone, step_edge, step_edge + 1) and before != after,
+                f"frame n at {frame_n} did not change the trim of tone {tone} at {step_edge}")
+        if lanes == 2:
+            stepped = [t for e, t, _, _ in model.steps
+                       if frame_n + LOOP_EDGE <= e < frame_n + LOOP_EDGE + slots]
+            require(stepped == [tone], f"frame n stepped tones {stepped}, not tone {tone} alone")
+        require(all(g0 != g2 for g0, g2 in zip(n0.gains, n2.gains)),
+                "frame n + 2 reads weight words that frame n writes")
+        report(f"tone_move: frame n at {frame_n} steps tone {tone} in slot {source} at "
+               f"{step_edge} (trim {before} -> {after}); frame n + 2 at {n2.edge} is the first "
+               f"under map {','.join(map(str, n2.tones))}")
+
+        output = n2.edge + LATENCY
+        unstepped = differing_outputs(model, case.simulate(
+            lambda lanes: UnsteppedFrameModel(lanes, frame_n)))
+        require(unstepped and unstepped[0] == output,
+                f"without frame n's loop step the outputs first differ at "
+                f"{unstepped[0] if unstepped else 'no edge'}, not at frame n + 2 ({output})")
+        early = differing_outputs(model, case.simulate(EarlySampleModel))
+        require(early and early[0] == output,
+                f"with slot k sampled in cycle G + 14 + k the outputs first differ at "
+                f"{early[0] if early else 'no edge'}, not at frame n + 2 ({output})")
+        report(f"tone_move: without frame n's step the outputs first differ at edge {output}, "
+               f"frame n + 2; with slot k sampled in cycle G + 14 + k, {len(early)} of "
+               f"{len(model.outputs)} output frames differ, the first at edge {output}")
+
+    return case, check
+
+
+class EarlySampleModel(AlwarScc):
+    """A faulty variant that samples slot k in cycle G + 14 + k, before the last loop steps have
+    reached the increments, and carries it 10 - k increments forward."""
+
+    def _sample_references(self, edge):
+        if not self.timer_running:
+            return
+        k = edge - self.period_start - 14
+        if 0 <= k < self.slots:
+            bank = self.banks[self.write_bank]
+            t = bank.tones[k]
+            ahead = FRAME_CYCLES - 14 - k
+            bank.refs[k] = reference((self.phase[t] + ahead * self.increment[t]) & MASK32)
+
+
+class UnsteppedFrameModel(AlwarScc):
+    """The model without the loop steps of the frame captured at one edge."""
+
+    def __init__(self, lanes=2, frame=None):
+        self.unstepped = frame
+        super().__init__(lanes)
+
+    def _capture(self, edge, frame, kind):
+        super()._capture(edge, frame, kind)
+        if edge == self.unstepped:
+            for k in range(self.slots):
+                self.pending_steps.pop(edge + LOOP_EDGE + k, None)
+
+
 # Frequency loop near fractions of the frame rate. Two spurs, 2.1 kHz above
 # a quarter and 3.3 kHz below half of the frame rate (137.5 MHz / 24), so
 # the references turn by about 90 and 180 degrees from frame to frame. NCO
@@ -1200,7 +1321,8 @@
 
 
 SCENARIOS = (("workload", workload), ("grid", grid_case), ("tonemap", tonemap_case),
-             ("loop", loop_case), ("resets", resets_case), ("readback", readback_case))
+             ("loop", loop_case), ("resets", resets_case), ("readback", readback_case),
+             ("tone_move", tone_move_case))
 HOLD_SCENARIOS = (("hold", hold_case), ("hold_shared", hold_shared_case),
                   ("hold_reset", hold_reset_case), ("hold_ring_reset", hold_ring_reset_case))
 
diff -ruN a/tests/cases/tone_move.vec b/tests/cases/tone_move.vec
--- a/tests/cases/tone_move.vec
+++ b/tests/cases/tone_move.vec
@@ -0,0 +1,254 @@
+# Generated by model/make_cases.py --lanes 2; do not edit by hand
+# tone moved from slot 3 to slot 0 right after its loop step
+# map 1,4,6,2 -> 2,4,6,1, slots 0 to 2 held, loaded in the period of frame n at 4144
+# frame n + 2 at 4192 is the first under the new map, its output at 4223
+# spurs 8.952, 26.855, 13.249, 8.236 MHz at the bases, step 3 kp 16 ki 30, gain states 5, 6, 7 in turn
+L 2
+P 7273
+RRST 0 40 4
+RST 0 16
+CFG 2040 2140 0d61bed6231559f0ec37dac3863ff8d9cb0df6b0e1eaaf9782155808c94f209503ad0bc801f
+F 2200 398a7314e629cc5 effe5fd06e05372e77c93481cc81113f51c05e3298 4a97c0915ef96f069077bee3411eec6a7092bfc0e5
+F 2224 29cc5398a7314e6 b87466402bbf3311e3353991b91fac34254d6d7ffd 4c6c33d2b673e4f6ebf9c3c3c05a34ecd2245ab7ac
+O 2231 effc97f406e014dc2e74f24c481c3204113cd47005e0ca60 4a94f02415ece5bc06901decee340478ec689c242bfc0394
+F 2248 314e629cc5398a7 37a4070b3df8920814309d9e888b16c8402389be48 e31bb8addc4cf6ee853993c6876d02dbb39b9afa9c
+O 2255 b874199002b8fccc11e0cd4c9918e47cac340950d6d4fff4 4c6c0cf42b64cf90f6e8fe703c3c016834ec348845a8deb0
+F 2272 398a7314e629cc5 99c77932a1318affb6b3d61fbf25ec2869106d86c9 1b508fa67b409423b5589de0caaf3bc79b229e38c5
+O 2279 37a401c0b3dce24808140c24d9e8222c16c810083898f920 e318ee28ddc433d8ee844e643c681db402d8ece4b9acea70
+F 2296 29cc5398a7314e6 10f07cbe54f975cf403fdc3cc3a4e9a814127136c7 08e45e1e96cf62261bae6174edb610f8b3611a3f89
+O 2303 99c4de4c2a10c628ffb4acf461f8fc94ec281a4406d81b24 1b5023e867b4025023b45624de0c2abc3bc4e6c829e0e314
+F 2320 314e629cc5398a7 1edc4a6d122c3ccedd137efa5686a6c8a51d8c80ea 0697bc1dd4b8443363ebfd61f2702a9d127f623d3e
+O 2327 1a8f1bbae4ece645ccd816c8d1a41245f4f003c12c97db1f fe9515c7e394440e2753ebca0f28b6a609d125c5083b02a0
+F 2344 398a7314e629cc5 03d75ed0d2c907a017a4d0a07a29fc9c6d0f288a15 54486351897e2237744d11b04923ec2bbc3a0eb41c
+O 2351 175a125bdb66b4f4cdc4433af4c9557da3b5271ad1230495 0a79f16ce1e7da1235baf068cdf6c5be2a3a472fff9cf7e1
+F 2368 29cc5398a7314e6 d8ef0b1f99c5b418c323002202ee3a0010fce26c25 34a5808e798382f4b3b37efcf8eedfe6c692388f15
+O 2375 1192dc3c07812be2a01df45cfcdae919ff4617b9f19d24af 509a14000aa4f83832a707ae1f971ecde41ff2709b48d453
+F 2392 314e629cc5398a7 b16179e133c161efe4c40c934cc3c29cac8f3b8041 12b7939e1c457c15509f51bf3cc51dbd872023eb53
+O 2399 d561befefd391a471f97c5c3086909553b8a03a9c824b58e 34b15d37eb5a04eeef6bef8ced96ed8dde71ac8522553bff
+F 2416 398a7314e629cc5 179a645f2e7ddbf857cbe40c8944e2834c4011f485 3c3fb08dbf86a13014702fef72a304371cfce3f563
+O 2423 ae315c0b18520f93f69327e9cabd2792cee225d4f9fb0072 116fe6e4e5b81ad40e1d29de227cfaf118075856026bae69
+F 2440 29cc5398a7314e6 997c00f3554edbf44a4d3c207ca8fab42a9d7575f6 6d60ede528fa0216c3de525a50e30e1f6dc1227e1f
+O 2447 15409de2f1c7f1910532f48a4124281ae297cfde0310cd29 314ee95fda7e1b8b29331ae2fac9c65b07e6c91cdbc2db7b
+F 2464 314e629cc5398a7 1bc3ca1ad74b7739041edb45c365039849033ffe15 30c3f8ccd2c9a9ac115a3642c9b50e1bc520643f4a
+O 2471 b6a300ca34c838e4ea1eabc7e262fa550de3070bec61e202 4d452a9a4731f72f1bfcfa541478458d015fd5b0f6c3fb37
+F 2488 398a7314e629cc5 c18bb89105e62201deceb62a3ebfc06c293083c20c e9cc5662474d87378d2b2e15f6af627049d06b33b9
+O 2495 1540e51dc2bf350c37ccfe20c7f5fce402fe082a228afa6a 37fc0748dbbd1202b00137064ba21da70a33eb321d090f83
+F 2512 29cc5398a7314e6 f8d4a3e226c748991bb98e5a050811840c4444f610 13ec63923f544a50a3b2416fc348f8a00bbcf87b3f
+O 2519 dffa06830455ad72010dcff839f1f650cab3087d0523067b d9e00d3d082b313f26912ae0ed6cd4f04dd92256fdeedd4f
+F 2536 314e629cc5398a7 347f20eb48fdce12c0bfcdd24c41ad0861cd657fc7 4738468d21f0e7e39fe0df62b5ef24bc6b13d18ebf
+O 2543 fb411fd023f11d40ac74f2f4f9670fc513ce000c38bde852 09b50cb8227b3c5f3f93f4660e5c1b0ef442fbd5ce55ed8d
+F 2560 398a7314e629cc5 11006a8fb8fbc59babd49ef5b365d198a4df25cdff 02486a3ea1489636e02101d9fca913b8f58934b2f6
+O 2567 2968c639c95808e31b231abbe8de15e2ca2a0abbe07bfe1e 3ce31514e0b2cccfdd03f58efc0ee69d158206f639873b5c
+F 2584 29cc5398a7314e6 ffc324d18f4ab0ecaf8e844c87e86d6002a0736f7c 066d0a6f260dff1cfbc57d694433be864fad5a0d98
+O 2591 102a24fcf7fceca0ba7f000ae7e3d610d9531fe6f6a82aea ed691227e4cd1e9620a2ff7d15cfedc511f23d5eb3addf25
+F 2608 314e629cc5398a7 b8988bd2988cdd09e8759de843b6bcc05ded524170 42840ddf507869f28fb5b007390e1b710e34a77d09
+O 2615 f6b9e18517351d5af451e71e225711d83ce6034903abd8a9 0df3264702c31d9116bbf840ef1714d7dd16bfefe7d91a2e
+F 2632 398a7314e629cc5 545b7aada5c013f034925f1403f9db27629f99b627 ff5b89594149992027953119ea2ff6fc373b1af947
+O 2639 df320db5104b248c0be91096e6c209c9dc340dbfee200434 29f003e2f7c8f18debf2fb930a6bf3cb10bf1f4f2a49ff65
+F 2656 29cc5398a7314e6 bfbbafb4b19314f846bb418f3e952bb00f3db6bbd8 3e107894ec38ce11e00330049af6ec3ad6adefbedc
+O 2663 2978ef0dee90f439f8a80da2ff4e0833e3d7ec91fcb5ebc9 faedf23fc54d1aa119b2f94304bdcbcb05db0ea7d634ebc0
+F 2680 314e629cc5398a7 fd233fbec85ac9585b5b9d7233592123dbc29f7e52 3d84658f4ac4b993c4b885ac0c52f70f251329888e
+O 2687 e0f5f9172d712dbbf026d5270e50feed1ab30291f001f2ff 21ca11972ea5f88712c6fc8c00eb3a85f3f9d90fe778f9cf
+F 2704 398a7314e629cc5 f3e07bff8a28422faba9f20841bac67fe0a09afb33 a86ff81e760e58043852de40aee24b20ce71d47dde
+O 2711 0419db63f1283b1c3569e9e8e81ae7e207c8ffb612a9fc2e 28fa11f4f7640332c2431726300315d40030e18f24171ba7
+F 2728 29cc5398a7314e6 1770ce02d545d1a75038610ac21f05a80c44da457f de9f50a2fb8bee4c43f8d0a00d1afb4840fac9b4ff
+O 2735 fdf414dafbb3cb1210a6f2c90d7c00c0da33012f01cbfa9a cddc02edf21a216d061909b2f512dc67282422c70399f6f2
+F 2752 314e629cc5398a7 42964c1d48c6e92adbafb089faa6f123bc9ee37f9b 3c98abbf822f77c8b35beeb63e0a059b23a4899b58
+O 2759 07d418ee19ba0e5bd0760009064803cc03e1037426c007e1 f105eeb71b6818fb2d88fd6b05841c31fb2702c5d525eb13
+F 2776 398a7314e629cc5 13a58f3f817af5cd5c32eb4d3290eca8b70f7e4d6e b9b445de79459effdb9240dc7e8515dda19d99800a
+O 2783 2100c8e9e68c121318abf510fd70f84cf44efa7efb15fe4c 25c1168df625dd27df05eed6f922ff8c06c7e52d28a238ed
+F 2800 29cc5398a7314e6 40378a30038008ee54c0b6a106b152cbe4b28b7e65 b577d50d94cbc710100cec76bfb0c64b29bba5883b
+O 2807 08883088fbefeceae35affe6dcc9e447f1ed16b5fc8e1b78 d9e408d4f3a111430661f74c01eef75e14fa3aeceb79fc97
+F 2824 314e629cc5398a7 c8abfd450987c0fa07c8d24eb74fe943c16c4ec19c 1c884c520bb2fd0cbacb0c0b78a4ff2c52d426469d
+O 2831 0aa8f971051901e4f3e1064f1bce07d4186fff590d34f637 f2e50234fd850f890c17017bf3720276eed4efb7e9150975
+F 2848 398a7314e629cc5 67d086ed564e0302f14949a7804410b3946f68b88f e4af7f5935c00ce2d2aec1b5b4e9c69c774da245c0
+O 2855 f3b7fda6107809c401bffced074df68cf6f0fba6ec8500f6 0dc706a004d9f09efbe7ede5eecdf7bf025c078814820b7e
+F 2872 29cc5398a7314e6 f4279111a3c62e3107cbc3e0bc2e1928002d654903 f52396d172705de084490e4dd1cff1d7470ead4019
+O 2879 1e1b0d15f3a10ca5fd3513d3e2b6fb1700f5fb04fbcaf92e f837fb7ddf85055efe60e9480665f143f4fc0d07f1cdfe78
+F 2896 314e629cc5398a7 e497b9133414f532dae3c1052934546761c29ffebd fd4c43d24a4840ca401d42ab0d75d4c6ef1096c1ec
+O 2903 f829fa95085f09a909f8f8430eb1fa8e09d40392f54d0606 ff7bfc3d097cf167fd9f0251f8e115e8fcafeee9f7e2ff58
+F 2920 398a7314e629cc5 03bc9f0f46b74561544a3f4d45ac02539f00903622 aaefa24e8c831cc79f9b2e4a37390f8c5765be0bf4
+O 2927 fca8fc48092c196a11dbf082fc93e8a21158f7810d19fd69 049c04ab05810a3cedaf075410270dc2f4d5f20a045cff54
+F 2944 29cc5398a7314e6 24c0e8e060bab5e2d4dd1fbbfd6bc4e3eec2e3d3b0 cba28d314dfd860e503eb0e047071ed93b4dcf6fd3
+O 2951 01b8092cfcf1f12e16bcffab026302bdfa2bfd55fe79f958 e750fa36f99109b4f5c0fa39f9b5f437060b0b2c13fe08d5
+F 2968 314e629cc5398a7 477280fee13ef51307376361f1cb38235c30b97ed2 f0c873b1b4f8b7e9a3651e334400e25e85ffdf9522
+O 2975 062b0d6a044afeb4f2400c94fc450193f34ffcf10cd21162 f7eaedad0593051107ab01f601d00acb04d91223f576ed3c
+F 2992 398a7314e629cc5 e8159d608241720b88259bd1f66a1cc0baa00e0bd3 be6042024d7aa1ce43876ffece7bfe58f072c94a95
+O 2999 0fd1e3d0f98d029c081bf61a0c05ef5508b7f88f0064fd01 041407d0046df1eff4c4f5cffa7b0339fa9fe991033e1a3e
+F 3016 29cc5398a7314e6 65d00a3cb0f1570a51b583f0431a08dbe072b64a99 9743154b36855becf02b9d70ef6df89499aeaf81df
+O 3023 fbec1ba3fe16fe4e04c6003aef88f3f502e20d5501020d3d ea9d03d00685ff54f664f6f300fa0ebf02e7142a02600757
+F 3040 314e629cc5398a7 dfa446951af4e0c1fbdd74737c3f00c3a83ccf41fd cf3ff332e8f6f254ba9b29a1f674ec7829dfad4126
+O 3047 158f04f3f7d2f67cff21174d0b4a016301ca007308e90a7f f04ff4d1f5b80174ff5e0282f8d1f2d8056b0c7dfc51fda1
+F 3064 398a7314e629cc5 3cf4539e9d9a1f03111df9b541753fdfd89fa97d47 1a53b06d76b1b1c7a6d3b1e188f7a1c7ac7fa24ba6
+O 3071 f95e02fd0d23f743f1fdff0408ea00bc0015fc39f7cc0197 f3eafc6b04e5fad11377ef24ede7f789f875fdf4fe54031f
+F 3088 29cc5398a7314e6 04cf6d7e13b99d633c38e17afbc0f32bf32bcb09df ef5b9aedb5eb45aa9861ceea7d8605b3fe02fa04ca
+O 3095 07120304f9fa12f200d3086dee2d03bf08e9005e0089fe4c 0a7effb1f99cf0f3f471f61505ea095cef7af855fd1606ed
+F 3112 314e629cc5398a7 ca50c7c4c481d7edff41e24ef36052df95e241bf97 b39bc3a2ba4f811b0025c0b94a14d4d79a8c5eb1b8
+O 3119 00cff9a9fb48fb881210fecc00690061008cffe0f3c10561 fe67fc41f595f070eda107fc015bfbf9fe2d009b0ad80710
+F 3136 398a7314e629cc5 ec0b96e042c4d8648037d1204ced2c9f67d0f9f329 039389a10e368ec923eb6e56429de90710c6ba8e13
+O 3143 f2c1083910eafd6ff864f744093efa580c7bfc120370ff24 ee3bfeb406780b5505f400fb006907acf824fe72f77ef607
+F 3160 29cc5398a7314e6 0210d59e46753519947abbba78769968076fae50c3 f9a2ed10c7f251e9bc4542b47c2a3ed9b582f9b2cc
+O 3167 fabbf77601f006fa1107036904190c9d0a54f959056df7ca 0946f6bc0060f5a3fa670375fa77ff7bfc24f4d312ce0cad
+F 3184 314e629cc5398a7 4b1f7ded797400f23f83e20ffbb745dbab02917e54 b68bef30ba47200b3c434febc6a0e11ef9bb3402df
+O 3191 036b0739f8b7f8a1084a0702faddfa9af7af0224ff9608dc fc89f460023df6fe021004be05d3fc370690111408bcfbd1
+F 3208 398a7314e629cc5 aaa07832370023158b6030bf7d6d258ca720804a00 fd14748699f603e354685eb215270e4fd2a4d1c77c
+O 3215 0dabfdf4fb86fb8afc39f6e405d0f92b0da2fd1702cdfde8 ef51ff81029103b700f30121fcc002d4f80ef875f42d0030
+F 3232 29cc5398a7314e6 41e85a4b7fed2008f1502e9bc144d8f7ef222c03a0 c0db92fb5905e5f008101fe2a59a14492e724fc0a3
+O 3239 f5eb045201e2035e0640f99ffaa6019a074a076800c004eb fb3605ba0caaf8fffb10ff08fba7091503ddff7a0b93074a
+F 3256 314e629cc5398a7 0828a93144665eab489ba29bcc42de0c330d2c0082 c4579730e9babf6bf747ea66b35c0348d23cabf80b
+O 3263 08800476f6a8f2ca052b0d01fe8bffd1fc4bff4304e50200 f230fc8df61dfdd2fd9505ecfdcaf49d01ce085d0858ffe3
+F 3280 398a7314e629cc5 10d78a80725812d5bc4ffddc7eab37e0227f7983d1 58bc14e17cf076fac3bf1162d2aeb21f1c2e30c1cb
+O 3287 06430428044ff52df68304a107a20346fcf1022ef90efbe9 fa13fbb105fcfc270df0fa4cf401fa81fb17077bf3fdfa30
+F 3304 29cc5398a7314e6 ef8723dd12fa525843c62ef6fc4cf788046b06bb93 215c97dce232c1b974091f65b314044fc01517cad8
+O 3311 06a1fe3902290db8ff5902d0fae5fd33094700defef9fffd 0b06009f02cdf59cfe720044fc8a0ea1f2b0f6c2015c01f4
+F 3328 314e629cc5398a7 bc59a7a309f8d7d88c4a9f5505d80ea037a15900ec c2775990374f483ab4a2110dc212fcd4d89bb5254f
+O 3335 04abf4eaf6b5fca50a6e0298ff1cf96ffad30142f3c9023d 0626ff97f676f766f95bff27fc52f968015700db08af02f7
+F 3352 398a7314e629cc5 ef4e7ae085c4af33cfbad44c4d6014ff425093b1a7 45f3b571b8391cfebc81fef2018deda269b2dac0ca
+O 3359 f5df0bc90b24fa7efdfc029bff5500a9039cfdce04370342 f5f7fad4ff7d02ef0b0e039bfde8ff35010905a4f7c8f42b
+F 3376 29cc5398a7314e6 c0646df021c050125744d956389daa3c14ad6401b0 46741c82afb497f53bf773773f4335d0d72474b800
+O 3383 013bf7f1ffb004270b43fbdf02740574049ef94700e1f4b9 0626fdbf0707f81dfb010332ff4805befc8ef2400a4801e3
+F 3400 314e629cc5398a7 3c3814aafe38640240334dd008171bb83d135f7f55 e363bcee06cce5f4713b23e6481bff57b37bc13a48
+O 3407 ff350162021e01d6031001e3f8befbd6f645fe79fbcf05d8 fdb6fb44043ffcd9ff96ffb70064fb6e0386044e065efc28
+F 3424 398a7314e629cc5 9dd38d925f329ffc7ab3d6413e72f3007980b746c4 1c788ff680ffe6218d4eadea0abd385788628838fb
+O 3431 05a404f3fd2bfe86fae60104fe7501eb065800c8023003cf fd17ff7dffdb04e904e4056a0570054dfc11fd32f9ab009a
+F 3448 29cc5398a7314e6 1214694e50fa5ecda447dc6d03dbe7f3fb0288f738 0590648eb00fd51e33bc31c7ad53138cb8713afea0
+O 3455 fc2a0082fe43fe5effeafa500938fd4201c4048c039fff8b 057e03880375fd3902a4067bf9cc034eff5ffaf105acfc26
+F 3472 314e629cc5398a7 2048549d092c73d0e117cec2d683a924a53d840056 058fa76dd6b8553343f0ad4c726027b11fbf657ceb
+O 3479 0806ff19fd370071fb370549feca03cefdb0fd50010a001d fdfefed8fddf0579fc7c009f0627f66905dc074b003bfb66
+F 3496 398a7314e629cc5 fe8765f0d9c8959e23abd0b03934fd20690f714a40 53a867915fbe2f38505031bfc97aecc3b6ca4a7325
+O 3503 01cc01b10267fc0ffe040058ff8c04d5fa17031ffef3fdf8 fdfefae7ffbcffdf01a1ffe7f9f7fc52015c04ea00e1fe37
+F 3520 29cc5398a7314e6 dcab0a8fb204fa1c7718c001c336370c0f6ccd6c93 388962fe6e02e6ecefb30f63fa27e43ac29214900f
+O 3527 fd79fe94036b03a9fa38fddffec3fe0401d502a001db0465 05e9021f01de0033032bfca604ce0592fd2600f8fbc3fc44
+F 3544 314e629cc5398a7 b8197a410bc16aede0d7bcb08cfac548a9bf5d0197 129b820e80472916c89ab1987b2f210d79d0076afa
+O 3551 ffd9fd14fee3fce7051cfb0afe2801f802200127fa17fc03 02e400e7fbd1ff1cfab7fd6803dcffe6014bfbdf02a30740
+F 3568 398a7314e629cc5 19865e7f3d7ed6fa0bd8e47049bde3a743ffa6f408 4467a97dd785dd35c8725ff872d7fdeb00ad29f58f
+O 3575 fe1c084afe7c0077fb1e0491fe3f004afce80407ffbc01c7 fe98fb54027205d7049f0213fd9dfbde01f005effbd8f826
+F 3592 29cc5398a7314e6 a10c00037a8f12eec2551c797cb1f688294d2b36ed 6c80dd34c4797e15efc9625090950c1f6b214fbd4f
+O 3599 0141f603fc6f031b0285001507be06460053fd40fab3fd39 0a05fb07ff6900f206fa00c8fddcff0afbb5f5adfea3ffe2
+F 3616 314e629cc5398a7 1acbb5fb250ac13a58253b55c3ccfecc5bd300be68 2eb3f68ccf0879b1495f8687c8d912dfd1304b7eea
+O 3623 ff2300c702d001aafb48fb200341ff8300520253fc2600fc 06e701cdffd5f9750145ff2dfe59045100d0fcde02c8fec9
+F 3640 398a7314e629cc5 bd3facf133a666ffe6c706397e82bf1426404a816a e4b05e2291ce3833992b2df3f76d61b04ac0313465
+O 3647 fc93fca6021cffd3020d0040fc82ff28fe79021afe84fdd0 015ffbacfb65fdcafefd03230636ff97016b01c2fe89fcfd
+F 3664 29cc5398a7314e6 fab493c24cc78099f7ca9e91447510b414a429f674 15a46891ebd4e44e57a40145c1a7f57bf7bd23bb12
+O 3671 f97dfed801d1fdde03f9f84e0224fe6afdedfe10fec2fb68 fa9f0241034f034dfdec0289fb28006207ba0109ffad005c
+F 3688 314e629cc5398a7 33d3311b70bdd30b60b58de2cd33a9e475adb94060 4b1436ad3a3045dfe7dcff6035ca29047164058f50
+O 3695 feed00c304fe043dfa85028e005dfcc50236034e02040055 0677010efd2503fe0144fda3ffb1feccfb02fd4aff5bfe08
+F 3712 398a7314e629cc5 11485acff77afd9797ca7ed47300d7949c9f1ecd14 000064febb88493adc1c2183fc9f14b8fb892a327b
+O 3719 0293fd52fd8aff4bfc96016effe40295fb710240ffa801f1 02e3ffcdfd03fad3fb5b007f00c4fce3003d02bd06c906ab
+F 3736 29cc5398a7314e6 fdab3481be8b82e9538ef43d48576927fb1031ef7f 07450adf420d9d1dd3b6dd838373bdb2572d444e5b
+O 3743 016fffa2011ffcf9f977ff00fc9efc460135026efec00115 feabff1cfe82fc9303660127fedffdfbfe9a040ffaf6fee3
+F 3760 314e629cc5398a7 b4ec85725d4c260bd07b3e004320b9ac611d21c1d0 40fc0faf8b3a2eeec7ca7026b8eb19d51ec493fbf2
+O 3767 ff4900e602de05b0ff1f02ef0066042f022bfdfeff9b0084 fd7e0120017c02e9076dfe6afec0fdc6fa9ffed4018c0335
+F 3784 398a7314e629cc5 4e87725dd57fe8f0388faf428316dc5f68ff95f59c 0657847998099c19bf84016ba9bbf758224b2eb8e3
+O 3791 fc1a010800a000dcff8e030aff52fecefc09039df95e010c fee60072030e02d5fc81025102dbff4efc5a074affcdfcc8
+F 3808 29cc5398a7314e6 bce7bce49e925af6feb4114dfdf529b80b0de4bb25 3b7076e4e079a30febed8fc9db0ce81acc4dcfff0a
+O 3815 fe04fc210001ff690275fdfb0240fe2cff95022c03c9fcd5 051ffe9cfe7fff12fcddfc4b02cbfa8c02a2fe23fd76fdc5
+F 3832 314e629cc5398a7 f7f34dce651a2358ff634d44f26721dbda42c9fec8 3ac863bf61057e92a0b9a594cc0dfb633d4368c828
+O 3839 ff18012c03300216fed3fe64fe92fd480325fda4fef8fa47 014b02bf05ea014dfcebfd8afdf1035cfe1afe00fe45fda2
+F 3856 398a7314e629cc5 f18c7dafcb28342d6fad322b01cbc917de30703b43 aa53ee1eab0e0006a8509e512d9948d8d4b1a37d8f
+O 3863 fc5eff78fb6906c20636fe23fd31fb9100f7009403adff54 ff55ffe9038702d6fa25026900fcfff90036015a05ec028d
+F 3880 29cc5398a7314e6 16d4e002d3860ca78040913a4295060c098506c3f4 e1675e931c4c9848ebfdf03c0dd2f8f4347affb541
+O 3887 00f701d703bbfdbd023a013400a6048dffd7fee20196fd5d 02b3ffb50052fe43018802eafe3efbd8fce1fecffd21fca0
+F 3904 314e629cc5398a7 42aa4a8d3c872b2b6bb0e053faeef47bba2ecafebc 3b209d7fd16f9cc33f65dee47d66ff871514815b4d
+O 3911 03b804e801750137ffdafe37025bffb2fe3f0395033dfd1f fdeffaf4048bfeb304660237fec106f000c9fd8bfe9600c6
+F 3928 398a7314e629cc5 0d7d8e9f817a62cae0307ba432d2e9b0a91f87cdeb b6504b1ea3865d01478f81403fb414c9989d367fb2
+O 3935 0436fa9fff3c01cd0337fe15fa9801fc039cfd5f0068fe1d ff66ffa3031cfedffcbe0112ffcafef7fb7af81401ea03a5
+F 3952 29cc5398a7314e6 40e7938ff57fb3f044ca866746f3559bdec266fe48 b9ffce0d3f0b5d0adbfafc88008fca1f227b83c854
+O 3959 fb7103b6feb9fc51fc45fc90025300cdfcb6fd73001602db fd280033030102b303b2030c028e0416034701e7ff04015a
+F 3976 314e629cc5398a7 c993f8d4ebc821f683cbf232b843e68bccfc8580bb 204049621f34410c4ec69c32f88bfa28439431c5b0
+O 3983 027dfef5ff2afd52ff8e01cfffe8ff0103a4fe1ffd5efe24 0413fd52fb28fefafcb2fcd1007e012100fcfd65fd31010e
+F 4000 398a7314e629cc5 61447a5db18dcf03c53da9f000c90e1387af5bb88c e7936cb92a0018e116b7e1f9346cc8246f4d4945bf
+O 4007 02900097015101acfb2cfe7c01490091ff4f020cfec9fd3e 04cfff9500180114000dfdb8ff26ffd8fd7ffeb60114fea2
+F 4024 29cc5398a7314e6 f1d397b17c85b92d17b893b4fd311620037d3d88c6 f497a6c164f0b9df3c42ae8312b9f0b74e1e890008
+O 4031 ff5e01c0039a035301adfe11fdeafec50135fd14fe7bfc85 ff9bfe33fa37028e00d9ffd7fe87fd2401870055fb95fd54
+F 4048 314e629cc5398a7 e4ffa892e114be2f5adda0efe84854fb584272ff7c fa884b324f4787cb88130278cea3d8d6e380fd432c
+O 4055 ff2500e1fe6f00e5fcebfe04025401c3fd970399fc4f0237 fc5a024d0011fffb009bff59034803370130feb2fd29fd48
+F 4072 398a7314e629cc5 025495ff3876a0668c4e1f16c69405b78fd0d93692 ac439abec9820ccd23b2ce4df6a111245265df8c7a
+O 4079 063bfe97fd8e039cfe00fec9fc0dfac6ff93fe88feff01b0 00a4fe7700e9fdf6ff6800d3fef204560053ff3404b501b9
+F 4096 29cc5398a7314e6 2100ffb03fba92e080d69fa83d91c6abe92318d369 c4668e81487e0412543de0d5c5da1e2929dd9eb030
+O 4103 0244fd49fde3fb38053eff55fce6fe7d02eefde102840249 fd87ff210233ffd204c80230fe10ff0bfee501b004f801e4
+F 4120 314e629cc5398a7 49de7feeed7ec713eb2d631b3270373355d0dcfef2 eb706871cab9f9e9ab6fee7643cce0467860241580
+O 4127 fc9402a3008c00edfaa9ffa8faf30338fdfafbe3ffe402d2 fce2fd5ffc02042802cefc79018ffcd10055fdcffc08fe44
+F 4144 398a7314e629cc5 ea39a1e075007c04e4214ba736311970aae04acca4 c1503dc2147a9ecc2b95b0080cccfc0906e2ce4b67
+CFG 4150 4162 0d61bed6231559f0ec37dac3863ff8d9cb0df6b0e1eaaf9782155808c94f2095039d13c801f
+O 4151 ff18fca90130ff23031e00ebff5afd31fbd30031019601fb fd74fcf103490388fe5d0282042cfd7200b3fed10270027e
+F 4168 29cc5398a7314e6 65800a5cbaf0ce0d09b323cd44a80a47d902b2ca4d 95531d8b11859ee88c3bed906feaf4f48f8e870274
+O 4175 023702e4fe9efd2f000cfe0dfea6fc48fdc5feef026c00f5 03a8fbf9fe2700b0fba300240073fcebfd2804c1ff960229
+F 4192 314e629cc5398a7 e0004814f53437c323d764b0bba000e7ac0ce5412e d620016307b7135506ac49b2374bf030290fc5c10e
+O 4199 05fa030d031100c4fe3b03de022f03ae002400200061032c fe80000101050072fdc001dafde8fff7ff140119fd16fea0
+F 4216 398a7314e629cc5 40f8571ea19b58042136296e40073f6be7ffdb7e8d 1ac3a26d943248ca92c711914885a0c7b0afd28c32
+O 4223 fb4a012efde4fca0ff26feec006bfd42010b017200a8fff8 02d8000eff9eff3005680276006f003b03cdff2003c302c9
+F 4240 29cc5398a7314e6 01175e9db538c768d4354196fb15f20be9eba34937 eabba25e0feca3aba84f4e777de106340312fcc522
+O 4247 01df00cefc7d0662012003a9fa9bfc98ff4e05b602bd0296 027d00680399fd910117fc6afac80000fd1ffd7b0061017b
+F 4264 314e629cc5398a7 ce48c304ac0248f00f3d21faf27854839632997ff9 b93fb962bbcf6b214024d0ddca11d6b79c2c763122
+O 4271 fd85fd5efe27fefb0675fec501c0ffaa0203fceefe07fc66 fdf900f301e303fbfb25feecfa4cfed3fd03ff540493043a
+F 4288 398a7314e629cc5 ee3792a015057b63f835b10f0ba42c4b6ac11431ee fbbb8a513d7776c357d99e428315e7eb13f6b98d73
+O 4295 ffd2fe0704460062fddefd48fdb200f9009402480468ff0c 022dfbbd01aa01b00230003c03d9fec4fd2801dc024dfd5e
+F 4312 29cc5398a7314e6 fcfcce3e4cf529131c767bbe379e9553fb1f8dd186 f736eb40c331dee78037724bbb83410da2a2b1f253
+O 4319 fbf9fbd200b9038ffbdcfefb02dbfd0001adff7c0376faa9 fd96fcc5ffff021dfb3ffd60ff0b0068ff6801a9fde8ffe1
+F 4336 314e629cc5398a7 4de77e4d8df465f66b814218bcda410bb072e07e68 bcafe9a0874735117432500606b4e656ea5b41440a
+O 4343 fce4ff0b004cff29fdf8ffdb00a3fc85ffa6ffe3fade00ed 03b3fd48ff91fa0a0038fc77fe86ff180271fe65fe720110
+F 4360 398a7314e629cc5 ad249032213f7415ab6350ee3d151f00a5705fca31 f9887a767cb592e418636ec096470a03e1a4f5475c
+O 4367 059d029afcb403210036fd98026601adfd8d02aa02b2ff75 ff80fff9ff2603930118fd87ffd0fff0015bff1cfccf007b
+F 4384 29cc5398a7314e6 4a44511b986dc20c59505eabc1bcd6dbec62174473 c64f813b5946efef6c0a2fcf64a819c133a25980e0
+O 4391 fb9402a3021bfecb0626fddf021b03d6fcc00236fc1aff84 fda801290107fde6028ffd5800430289019eff2b021bff47
+F 4408 314e629cc5398a7 009ca85183e5b4a9348f52c2cd06dcf830dd494159 bf4b9350c1fb8e69ef459a4cf27605fcc8fcacf872
+O 4415 054e02ea002200d103e6ff30ffeaff60fdc200e1ff980006 ff80fd77016202a8033ffe40fc5dfecc02fe000302e6009e
+F 4432 398a7314e629cc5 121f8d607e593dd5745eedd4febb3b742f0fa1c430 592009d1ab311bfa97b361c49288b4232dfe0b822a
+O 4439 fdc7fc6400d5fd52ff63fd76fe33ff27fe500197fed20196 f9defd2b00ed022cfd54fe95fd26fabe0056007d000100c0
+F 4456 29cc5398a7314e6 ef93336d3c79d05c37c06f1afd10f97ff77b33bbfc 1f949eeceb7321b440108f8cb34505efcf45150b73
+O 4463 03a9ffde021f02c0019e0034018000420501008bfff6ff04 0068fd4d04f0fe6902fa021b0444023cff630272fd0c0058
+F 4480 314e629cc5398a7 c3d1a1f2c4f92bd984341f77c6330db4326118816c bef366d03f50673af895912582fcfaa8d40b536511
+O 4487 031603df014eff6bfefb00c4012bffdbff99fd2601f00303 036801c6fc1afebafc6501a7fff60117fed400e7ff0700c5
+F 4504 398a7314e629cc5 eba26c907505383547c3f4670e06185758a0a9b230 458fbaa168b8d505607ecee480cfe97a6b12cd8069
+O 4511 051afddffee3010204cbfbacffd202cafecbfc1afda101d6 fb0101dfff3a010bfe32ffc001fd02b4fd62fd0efc9800f3
+F 4528 29cc5398a7314e6 bba47fafe7bf800f0748892a37c1ab88119d6881bf 4b8430d2ad7339f380036381bf7b3620e6c48c7881
+O 4535 fc98feeaff53fdb902f7fd9efe5a0238014600f3028800ce ff030179fd59fbed04ea02f200a8fda0fcb200ff0099ffd6
+F 4552 314e629cc5398a7 3aa4076b53f73302fc327dc9c77719903c33afbf24 e09bb07dfc4d38f4f92b93d6c8190227a96be879cd
+O 4559 fd4d05a8ffa7ff3eff2d040afa12fe78fff7fe26fefb00c3 01b8028c0254fd17001502a600b300d0feda034401920192
+F 4576 398a7314e629cc5 9b3f7f528271e701beb9e625ff26f28c613092878c 17d48de6837fc91d793b0e5dcbbd36bb86d2d8797e
+O 4583 ff3cffeb0360fbbffa8501a2fdd3fc6e0175008f03bc0190 003afefc02670390017b007c01e503a7fe5dfc9f0458ff31
+F 4600 29cc5398a7314e6 0f086c5e7db988d314464c1e4276eb041162adf81a 0ac0637e8a8f1120afbfb1686d001368b9f17d3fe2
+O 4607 fef8fc48ffeafeae03d901280051fe2e0127fc53028a02ae 0185fe06fe6b0011fdacfd36037d007ffdb2fc4a044bfe98
+F 4624 314e629cc5398a7 21f85a3cf0ab9bcd912f4f1d96a9ab74954d87c01b 06afacadda77903313ef3d40f17e27990e4ef13d07
+O 4631 fd84fe8a006cfd88019dff41fc53fe100349024000010140 0002018aff5400f4feb2ff9bfcc1fd6b01cb01ac0058013f
+F 4648 398a7314e629cc5 01436140e749d89f2baa909af9a7ff08665f75499f 52b46fc135fdf83690676191c9cdeca7a35a817455
+O 4655 051600e5fe7200b7ffa902db0163fe770087fc900225fd4e 039dfeac022efd79ff8800f4feb8fe91005dfd4dfe5bffeb
+F 4672 29cc5398a7314e6 e01312ffd704f11e8b20a011c2c23b180e1cf4ac42 34fd6aeeb6022deec3b63f07b892e236c38279d00c
+O 4679 008dff0b021b0385005dfd16fd59007e00bdfeff041ffe15 febb0247fcfe016dff85041efd9200eefe9efdc402df01e4
+F 4696 314e629cc5398a7 b1f587816bc11df16cd7cd01ccf3c940a3af25016b 0e938dde7ec7bf1318a6f1c5bbe81fc582afea6b46
+O 4703 0180025d0141fe53005afdf5fed6ff4802a5001bfeb7fcf8 fad1fe9603c8fd5100b9fd3dfc29fb87004cfaf5029e01b7
+F 4720 398a7314e629cc5 1a52719f5a7f6af51fcb641709a0e1a74aefedf445 42dbad0dd7467a2fb877700b72e2011f0f8d16b4e9
+O 4727 faee048f0426014903650060022cfdd90277014e0134ff94 fde8fe6601d20646fe68046801fa00040168ffc701350253
+F 4744 29cc5398a7314e6 9a7806d358ceb5ef72601c30bb30f668214d2d764b 6b04ed951bbb0614a7cab259106a0e737d6174fd8b
+O 4751 02ea04eefd6f006bfb93fc7efe030107f9a6fefe003e0347 0100fc6b01bb04a5fd490064004900b500d6036aff2a0029
+F 4768 314e629cc5398a7 1fdfb56ad30ac03cbc1ffb2744df02385543327e0c 2ffc05cce28976b3255ee68cca360fb3cf106b7fbd
+O 4775 ff5401db0007fe46fe7101bc010dfe22ffbfff1bff05009a 008500c7023f05beff82ff79fe4601a5050102aa0109ffde
+F 4792 398a7314e629cc5 c077b0814da5cdfbd2d0664a7fdebc641a701742e4 ea1c6a62a90e2a39c1227e2b36a45f9439704c33d5
+O 4799 031cfb8bfc46fe0d0198fc5bfcc3048500feffcaffaafcdf 03cf0148fe1d00c4041bfffb01ef02befdfeff7f00ad02da
+F 4816 29cc5398a7314e6 fddc94c23085e49b67bfce4d04c10e0018742e365e 0f2470523b13c5539ba9411bc164faa7f66d05fc47
+O 4823 0135029c01b802bcfdbeff9ffe8600b9fdf4ffc6fd380320 01d0032303f202010539fcdcff00fd5b0233fedbfea5ffe4
+F 4840 314e629cc5398a7 3513397b913cfd1084c61ded0d1cac9c632d63002a 4cbc344d4631c1e10fe86f13b69928585b23e4cee0
+O 4847 0277ff1bff6dfb9bff97fed5000d0050fed70067fec500b7 fb7d03e001ccfe0f00d3fee6fc49fe730050fd3afc8303de
+F 4864 398a7314e629cc5 0fb84f40013aef9a77d4af08f453d2ac91bf400dda ff3079debd88a537082d01687bfa18fcf5095bf2a5
+O 4871 02d4003602effe1602e5001a0062feceff38fd54fb9902b5 0210fe5cfe95049e00b301a2fd1003eaffc6fd4f0413017c
+F 4888 29cc5398a7314e6 03b334119f0babeac77a747f87fa6b54035041af25 0a09112f4e8ca51b0bc94d8683d4c19e527d498e55
+O 4895 fec4faa7ffaafdf9026703dfffb20226fe4dffc20345020c fb5f0200fe68fd1ffd3201c9fc58fad6ffe9031401b50066
+F 4912 314e629cc5398a7 b7448ef2328cb10b7c6c2e2c04c9bce0657d56c1ef 45840cff567a26f03bc61043b84a1bc5113497bcad
+O 4919 01740208ff0304afff85fe550304000c008bffbbff980306 0248000300ccfd2d02ac03e0ffc0008301e400ba00870128
+F 4936 398a7314e629cc5 4d1381bdff7feef004993f1183c3e0b3677f38352f 041f97d9818a311e178dc170eb27f2542c8b13f7b2
+O 4943 02b8ffd1fd86019cfe72fc3301dc04c0ff3f036403690290 014afe88ffc4029e00fffdce04e6fc82ffbffe41ff7301c2
+F 4960 29cc5398a7314e6 b96fab0453533dfadaa511807e2027e41b4deb3c2b 3c007484b4f9c812cffeafe81a5fe76ec5cda8bf87
+O 4967 fb9d01ae026dfdd5064c01adffa400de04fd0135fc28fcac ff310346feb9ff24012bfca304a0051dfa9f017d018ffc58
+F 4984 314e629cc5398a7 fa7356ee4e5a055af3704d3a731e21d3e702bcfefd 3df4651ef5448f96ecbaa566cd48fa9744736f4856
+O 4991 006dfd14fe8b02f50615fdc800eafedf005e027401530372 0143fe2fff250080ffdb0241fcc6fb6dfe6cfebffd54012c
+F 5008 398a7314e629cc5 edcc6ebf69e7e228d397625b805ac783db8049bc4a a9ebf5be5b0f170c48495e59ee2f49f0d451f8fcd1
+O 5015 fd920247fdb0007c05790211018cfd83002b0345012e00a5 ff39ff3afc66fe8900cc0075fa9600bb013a013b015b0254
+F 5032 29cc5398a7314e6 10f0d6a308c6bca2bc35b1124305042ff595088527 e30777e308cca3472bf1604ccd02f7f02ecaef745b
+O 5039 fe68fe75fcf1031ffe16fbf40167fc54007d024b012d019a 00b500cefbb5000c041f00acff4f026efd2dff5c038bfd19
+F 5056 314e629cc5398a7 420e525d2106b02a5bb9e04779feedafcb1e8d7e73 3d18a5cfb8f01cc37f603ebbbd2600271b44a75ab7
+O 5063 ff8202f6038d0203fe9cfeec0190001cff29fbb2033d0212 ff86035d016eff72fca5ff54fd86ff83fe2eff450359fe86
+F 5080 398a7314e629cc5 11958d1fafbabbcb14322bc5f1f9e9b8ba7fab0e53 b4a84efe3fc615fc6b87014c3ea4128195bd41febd
+O 5087 005cff880136febbff47fdcffd14feecfce2021bfcb9fdaa fcde020c02550229fff1fd24fe26fd8bfc20fdef00dbfe7a
+O 5111 01d2022e022b02dafd03fe5c015bff0100d9031302f90200 fd87ff0efc43ff55fe34fdfa05340127fc5efeecff21fd01
+END 5135
