VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN venc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_183 CoreSite 10080 703080 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 10080 706860 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 10080 710640 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 10080 714420 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 10080 718200 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 10080 721980 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 10080 725760 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 10080 729540 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 10080 733320 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 10080 737100 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 10080 740880 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 10080 744660 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 10080 748440 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 10080 752220 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 10080 756000 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 10080 759780 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 10080 763560 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 10080 767340 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 10080 771120 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 10080 774900 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 10080 778680 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 10080 782460 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 10080 786240 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 10080 790020 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 10080 793800 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 10080 797580 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 10080 801360 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 10080 805140 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 10080 808920 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 10080 812700 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 10080 816480 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 10080 820260 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 10080 824040 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 10080 827820 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 10080 831600 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 10080 835380 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 10080 839160 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 10080 842940 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 10080 846720 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 10080 850500 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 10080 854280 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 10080 858060 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 10080 861840 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 10080 865620 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 10080 869400 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 10080 873180 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 10080 876960 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 10080 880740 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 10080 884520 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 10080 888300 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 10080 892080 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 10080 895860 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 10080 899640 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 10080 903420 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 10080 907200 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 10080 910980 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 10080 914760 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 10080 918540 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 10080 922320 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 10080 926100 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 10080 929880 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 10080 933660 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 10080 937440 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 10080 941220 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 10080 945000 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 10080 948780 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 10080 952560 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 10080 956340 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 10080 960120 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 10080 963900 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 10080 967680 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 10080 971460 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 10080 975240 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 10080 979020 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 10080 982800 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 10080 986580 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 10080 990360 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 10080 994140 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 10080 997920 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 10080 1001700 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 10080 1005480 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 10080 1009260 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 10080 1013040 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 10080 1016820 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 10080 1020600 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 10080 1024380 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 10080 1028160 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 10080 1031940 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 10080 1035720 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 10080 1039500 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 10080 1043280 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 10080 1047060 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_275 CoreSite 10080 1050840 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_276 CoreSite 10080 1054620 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_277 CoreSite 10080 1058400 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_278 CoreSite 10080 1062180 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_279 CoreSite 10080 1065960 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_280 CoreSite 10080 1069740 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_281 CoreSite 10080 1073520 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_282 CoreSite 10080 1077300 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_283 CoreSite 10080 1081080 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_284 CoreSite 10080 1084860 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_285 CoreSite 10080 1088640 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 10080 1092420 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_287 CoreSite 10080 1096200 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_288 CoreSite 10080 1099980 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_289 CoreSite 10080 1103760 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_290 CoreSite 10080 1107540 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_291 CoreSite 10080 1111320 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_292 CoreSite 10080 1115100 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_293 CoreSite 10080 1118880 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_294 CoreSite 10080 1122660 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_295 CoreSite 10080 1126440 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 10080 1130220 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_297 CoreSite 10080 1134000 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 10080 1137780 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_299 CoreSite 10080 1141560 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 10080 1145340 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_301 CoreSite 10080 1149120 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_302 CoreSite 10080 1152900 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 10080 1156680 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_304 CoreSite 10080 1160460 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_305 CoreSite 10080 1164240 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_306 CoreSite 10080 1168020 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_307 CoreSite 10080 1171800 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_308 CoreSite 10080 1175580 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_309 CoreSite 10080 1179360 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_310 CoreSite 10080 1183140 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_311 CoreSite 10080 1186920 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_312 CoreSite 10080 1190700 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_313 CoreSite 10080 1194480 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_314 CoreSite 10080 1198260 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_315 CoreSite 10080 1202040 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_316 CoreSite 10080 1205820 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_317 CoreSite 10080 1209600 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_318 CoreSite 10080 1213380 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_319 CoreSite 10080 1217160 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_320 CoreSite 10080 1220940 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_321 CoreSite 10080 1224720 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_322 CoreSite 10080 1228500 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_323 CoreSite 10080 1232280 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_324 CoreSite 10080 1236060 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_325 CoreSite 10080 1239840 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_326 CoreSite 10080 1243620 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_327 CoreSite 10080 1247400 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_328 CoreSite 10080 1251180 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_329 CoreSite 10080 1254960 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_330 CoreSite 10080 1258740 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_331 CoreSite 10080 1262520 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_332 CoreSite 10080 1266300 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_333 CoreSite 10080 1270080 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_334 CoreSite 10080 1273860 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_335 CoreSite 10080 1277640 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_336 CoreSite 10080 1281420 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_337 CoreSite 10080 1285200 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_338 CoreSite 10080 1288980 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_339 CoreSite 10080 1292760 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_340 CoreSite 10080 1296540 N DO 4125 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- u_ls0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1750000 ) N ;
- u_ls1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1205120 1750000 ) N ;
- u_ls2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1300000 ) N ;
- u_ls3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1205120 1300000 ) FS ;
- u_rec.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 500000 ) N ;
- u_ls4.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1205120 500000 ) N ;
- u_ctx.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
- u_rbuf.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1205120 11340 ) FS ;
END COMPONENTS
PINS 3 ;
- pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2000000 1000000 ) W ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 300000 ) E ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000000 0 ) N ;
END PINS
NETS 3 ;
- pix_valid ( PIN pix_valid ) + USE SIGNAL ;
- out_valid ( PIN out_valid ) + USE SIGNAL ;
- clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
