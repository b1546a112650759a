include = ["signoff/fec_eco1.limits.toml", "signoff/fec.sources.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/fec.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_shift.sdc"]

# macros with the project's own behavioural models

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

[power]
workload = "test=workload"

# The clock gate checks bind into the design, which the main bench must not
# do, so they run in this second bench of the same top, for coverage and
# mutants. Its check file is the patched copy, with the stage gate checks.
[[extra_bench]]
top = "fec_tb"
files = ["tb/fec_tb.sv", "build/eco/src/tb/fec_gate_checks.sv"]
plusargs = [
  "+test=workload +gate_checks",
  "+test=partial +gate_checks",
  "+test=idle +gate_checks",
  "+test=burst +gate_checks",
  "+test=config +gate_checks",
  "+test=groups +gate_checks",
  "+test=status +gate_checks",
  "+test=reset +gate_checks",
  "+test=framing +gate_checks",
  "+test=extremes +gate_checks",
  "+test=stalls +gate_checks",
  "+test=fatal +gate_checks"
]

# ECO 1 starts from the routed database of release 1.0.1
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "clk*__016306_",
  "u_dose.*_gate.u_cell",
  # the dose unit's flops left on the unit clock
  "u_dose.*valid_q*",
  "u_dose.slot_used_q*",
  "u_dose.slot_ready_q*",
  "u_dose.release_pending_q*",
  "u_dose.issue_buffer_q*",
  "eco1_*",
  # the dose unit's register-level gates, clockgate$_106 to clockgate$_525
  "clockgate$_106", "clockgate$_107", "clockgate$_108", "clockgate$_109", "clockgate$_110", "clockgate$_111", "clockgate$_112", "clockgate$_113",
  "clockgate$_114", "clockgate$_115", "clockgate$_116", "clockgate$_117", "clockgate$_118", "clockgate$_119", "clockgate$_120", "clockgate$_121",
  "clockgate$_122", "clockgate$_123", "clockgate$_124", "clockgate$_125", "clockgate$_126", "clockgate$_127", "clockgate$_128", "clockgate$_129",
  "clockgate$_130", "clockgate$_131", "clockgate$_132", "clockgate$_133", "clockgate$_134", "clockgate$_135", "clockgate$_136", "clockgate$_137",
  "clockgate$_138", "clockgate$_139", "clockgate$_140", "clockgate$_141", "clockgate$_142", "clockgate$_143", "clockgate$_144", "clockgate$_145",
  "clockgate$_146", "clockgate$_147", "clockgate$_148", "clockgate$_149", "clockgate$_150", "clockgate$_151", "clockgate$_152", "clockgate$_153",
  "clockgate$_154", "clockgate$_155", "clockgate$_156", "clockgate$_157", "clockgate$_158", "clockgate$_159", "clockgate$_160", "clockgate$_161",
  "clockgate$_162", "clockgate$_163", "clockgate$_164", "clockgate$_165", "clockgate$_166", "clockgate$_167", "clockgate$_168", "clockgate$_169",
  "clockgate$_170", "clockgate$_171", "clockgate$_172", "clockgate$_173", "clockgate$_174", "clockgate$_175", "clockgate$_176", "clockgate$_177",
  "clockgate$_178", "clockgate$_179", "clockgate$_180", "clockgate$_181", "clockgate$_182", "clockgate$_183", "clockgate$_184", "clockgate$_185",
  "clockgate$_186", "clockgate$_187", "clockgate$_188", "clockgate$_189", "clockgate$_190", "clockgate$_191", "clockgate$_192", "clockgate$_193",
  "clockgate$_194", "clockgate$_195", "clockgate$_196", "clockgate$_197", "clockgate$_198", "clockgate$_199", "clockgate$_200", "clockgate$_201",
  "clockgate$_202", "clockgate$_203", "clockgate$_204", "clockgate$_205", "clockgate$_206", "clockgate$_207", "clockgate$_208", "clockgate$_209",
  "clockgate$_210", "clockgate$_211", "clockgate$_212", "clockgate$_213", "clockgate$_214", "clockgate$_215", "clockgate$_216", "clockgate$_217",
  "clockgate$_218", "clockgate$_219", "clockgate$_220", "clockgate$_221", "clockgate$_222", "clockgate$_223", "clockgate$_224", "clockgate$_225",
  "clockgate$_226", "clockgate$_227", "clockgate$_228", "clockgate$_229", "clockgate$_230", "clockgate$_231", "clockgate$_232", "clockgate$_233",
  "clockgate$_234", "clockgate$_235", "clockgate$_236", "clockgate$_237", "clockgate$_238", "clockgate$_239", "clockgate$_240", "clockgate$_241",
  "clockgate$_242", "clockgate$_243", "clockgate$_244", "clockgate$_245", "clockgate$_246", "clockgate$_247", "clockgate$_248", "clockgate$_249",
  "clockgate$_250", "clockgate$_251", "clockgate$_252", "clockgate$_253", "clockgate$_254", "clockgate$_255", "clockgate$_256", "clockgate$_257",
  "clockgate$_258", "clockgate$_259", "clockgate$_260", "clockgate$_261", "clockgate$_262", "clockgate$_263", "clockgate$_264", "clockgate$_265",
  "clockgate$_266", "clockgate$_267", "clockgate$_268", "clockgate$_269", "clockgate$_270", "clockgate$_271", "clockgate$_272", "clockgate$_273",
  "clockgate$_274", "clockgate$_275", "clockgate$_276", "clockgate$_277", "clockgate$_278", "clockgate$_279", "clockgate$_280", "clockgate$_281",
  "clockgate$_282", "clockgate$_283", "clockgate$_284", "clockgate$_285", "clockgate$_286", "clockgate$_287", "clockgate$_288", "clockgate$_289",
  "clockgate$_290", "clockgate$_291", "clockgate$_292", "clockgate$_293", "clockgate$_294", "clockgate$_295", "clockgate$_296", "clockgate$_297",
  "clockgate$_298", "clockgate$_299", "clockgate$_300", "clockgate$_301", "clockgate$_302", "clockgate$_303", "clockgate$_304", "clockgate$_305",
  "clockgate$_306", "clockgate$_307", "clockgate$_308", "clockgate$_309", "clockgate$_310", "clockgate$_311", "clockgate$_312", "clockgate$_313",
  "clockgate$_314", "clockgate$_315", "clockgate$_316", "clockgate$_317", "clockgate$_318", "clockgate$_319", "clockgate$_320", "clockgate$_321",
  "clockgate$_322", "clockgate$_323", "clockgate$_324", "clockgate$_325", "clockgate$_326", "clockgate$_327", "clockgate$_328", "clockgate$_329",
  "clockgate$_330", "clockgate$_331", "clockgate$_332", "clockgate$_333", "clockgate$_334", "clockgate$_335", "clockgate$_336", "clockgate$_337",
  "clockgate$_338", "clockgate$_339", "clockgate$_340", "clockgate$_341", "clockgate$_342", "clockgate$_343", "clockgate$_344", "clockgate$_345",
  "clockgate$_346", "clockgate$_347", "clockgate$_348", "clockgate$_349", "clockgate$_350", "clockgate$_351", "clockgate$_352", "clockgate$_353",
  "clockgate$_354", "clockgate$_355", "clockgate$_356", "clockgate$_357", "clockgate$_358", "clockgate$_359", "clockgate$_360", "clockgate$_361",
  "clockgate$_362", "clockgate$_363", "clockgate$_364", "clockgate$_365", "clockgate$_366", "clockgate$_367", "clockgate$_368", "clockgate$_369",
  "clockgate$_370", "clockgate$_371", "clockgate$_372", "clockgate$_373", "clockgate$_374", "clockgate$_375", "clockgate$_376", "clockgate$_377",
  "clockgate$_378", "clockgate$_379", "clockgate$_380", "clockgate$_381", "clockgate$_382", "clockgate$_383", "clockgate$_384", "clockgate$_385",
  "clockgate$_386", "clockgate$_387", "clockgate$_388", "clockgate$_389", "clockgate$_390", "clockgate$_391", "clockgate$_392", "clockgate$_393",
  "clockgate$_394", "clockgate$_395", "clockgate$_396", "clockgate$_397", "clockgate$_398", "clockgate$_399", "clockgate$_400", "clockgate$_401",
  "clockgate$_402", "clockgate$_403", "clockgate$_404", "clockgate$_405", "clockgate$_406", "clockgate$_407", "clockgate$_408", "clockgate$_409",
  "clockgate$_410", "clockgate$_411", "clockgate$_412", "clockgate$_413", "clockgate$_414", "clockgate$_415", "clockgate$_416", "clockgate$_417",
  "clockgate$_418", "clockgate$_419", "clockgate$_420", "clockgate$_421", "clockgate$_422", "clockgate$_423", "clockgate$_424", "clockgate$_425",
  "clockgate$_426", "clockgate$_427", "clockgate$_428", "clockgate$_429", "clockgate$_430", "clockgate$_431", "clockgate$_432", "clockgate$_433",
  "clockgate$_434", "clockgate$_435", "clockgate$_436", "clockgate$_437", "clockgate$_438", "clockgate$_439", "clockgate$_440", "clockgate$_441",
  "clockgate$_442", "clockgate$_443", "clockgate$_444", "clockgate$_445", "clockgate$_446", "clockgate$_447", "clockgate$_448", "clockgate$_449",
  "clockgate$_450", "clockgate$_451", "clockgate$_452", "clockgate$_453", "clockgate$_454", "clockgate$_455", "clockgate$_456", "clockgate$_457",
  "clockgate$_458", "clockgate$_459", "clockgate$_460", "clockgate$_461", "clockgate$_462", "clockgate$_463", "clockgate$_464", "clockgate$_465",
  "clockgate$_466", "clockgate$_467", "clockgate$_468", "clockgate$_469", "clockgate$_470", "clockgate$_471", "clockgate$_472", "clockgate$_473",
  "clockgate$_474", "clockgate$_475", "clockgate$_476", "clockgate$_477", "clockgate$_478", "clockgate$_479", "clockgate$_480", "clockgate$_481",
  "clockgate$_482", "clockgate$_483", "clockgate$_484", "clockgate$_485", "clockgate$_486", "clockgate$_487", "clockgate$_488", "clockgate$_489",
  "clockgate$_490", "clockgate$_491", "clockgate$_492", "clockgate$_493", "clockgate$_494", "clockgate$_495", "clockgate$_496", "clockgate$_497",
  "clockgate$_498", "clockgate$_499", "clockgate$_500", "clockgate$_501", "clockgate$_502", "clockgate$_503", "clockgate$_504", "clockgate$_505",
  "clockgate$_506", "clockgate$_507", "clockgate$_508", "clockgate$_509", "clockgate$_510", "clockgate$_511", "clockgate$_512", "clockgate$_513",
  "clockgate$_514", "clockgate$_515", "clockgate$_516", "clockgate$_517", "clockgate$_518", "clockgate$_519", "clockgate$_520", "clockgate$_521",
  "clockgate$_522", "clockgate$_523", "clockgate$_524", "clockgate$_525"
]
reason = """The ECO takes out the 85 buffers of the dose unit's gate (u_dose.u_clock_gate, output net _016306_), \
and the tree builder builds that tree again under the same names. Its 24 new gates (u_dose.*_gate) and the \
buffers below them (eco1_*) are added. The dose unit's 420 register-level gates, which synthesis numbered \
clockgate$_106 to clockgate$_525, now take their clock from the new gates or the rebuilt tree, and so do \
its 38 flops left on the unit clock (valid bits, slot flags, release and \
issue registers). Every other cell keeps its place and every other clock net its cells and sinks."""
