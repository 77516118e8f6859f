# Engine top hce_top, ECO 1 (revision 2: the limit events register and the
# new identification constants) on the routed layout of release 1.2
# The same limits as hce_top.toml: the locked limits file, and the bump
# feed points that flow/scripts/top_bumps.tcl wrote at the 1.2 floorplan.
# The ECO's layout comes from flow/eco.mk (make eco-final).
include = ["signoff/hce_top.limits.toml", "flow/top/power_sources.toml"]

# The patched design description (RTL, bench, model cases) that make
# eco-src eco-cases write from eco/ (eco/eco.mk)
design = "build/eco/func/design.json"

# aclk is clk divided by two outside the engine, rising edges aligned
related_clocks = [["clk", "aclk"]]

# Layout files, as flow/eco.mk writes them. synth is the spliced netlist
# (make eco-splice): the patched synthesis, with the base's logic kept at
# end points where a proof from reset allows it; the ECO copies from it.
[files]
synth = "build/eco/splice/hce_top.v"
def = "build/eco/hce_top_eco1_final.def"
gds = "build/eco/hce_top_eco1_final.gds"

# Modes, the plan's section 1 item 3, as for the 1.2 top
[[mode]]
name = "func"
sdc = ["constraints/hce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hce_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hce_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hce_top_bist.sdc"]

# Memories, inside the partitions
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Pole partition, hardened at its own level and unchanged by the ECO
[[macro]]
name = "hce_pole"
lef = "build/pole/abstract/hce_pole.lef"
gds = "build/pole/hce_pole_final.gds"
lib = { slow = "build/pole/abstract/hce_pole_slow.lib", typical = "build/pole/abstract/hce_pole_typical.lib", fast = "build/pole/abstract/hce_pole_fast.lib" }
report = "build/signoff/hce_pole/report.json"

# Clock crossings, as for the 1.2 top; the ECO adds no crossing
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, asynchronous to tck; it clears the TAP registers directly, and the ASIC releases it with tms high, so each TAP register's next state equals its reset state"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req_q*", "u_tap.bist_mode_q*"]
reason = "BIST start request level and BIST mode, tck to clk through two-flop synchronisers; the clk side starts a run on the request's rising edge"

[[crossing]]
scheme = "static"
from = ["u_tap.testctrl*"]
reason = "test control register (instance select, scan load mask, wrap_hold): written through the TAP before a scan or BIST run and static during it"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.running*", "u_mbist.done*", "u_mbist.fail*"]
reason = "BIST status, clk to tck through one two-flop synchroniser per bit; stable while read"

# Scan
[[inserted]]
# The scan enable buffer's input: holding it low holds scan_en low
hold = { "u_tap.u_scan_en_buf.u_buf/A" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top chains are inserted and stitched in the flow, and the ECO stitches its new flip-flops into the nearest chain; the RTL ties scan_out[7:0] low, and the flow gates each chain end with scan_en"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the flow puts a DLLx1 lockup latch where a top chain passes between clk and aclk registers and at each chain end, which the statement of work, requirement 4, asks for; the ECO adds none"

# AXI4-Lite ports the register map does not use
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (2'b00) or SLVERR (2'b10) only (the specification, section AXI4-Lite registers), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits [1:0] are ignored, and no register is wider than 16 bits (the specification, section AXI4-Lite registers), so a write's upper half is not stored"

# ECO_FROZEN_BEGIN
# Written by flow/scripts/eco_frozen.tcl (make eco-frozen) from the ECO's
# layout records; copy it here whole after a new ECO layout.
[frozen]
start = "build/top/hce_top_final.def"
keep = ["placement", "pins", "outline", "clock_tree"]
# The swept cells (957): logic that the changed end points
# no longer read, removed; and the new registers (37), which
# join the clock tree as sinks.
except = [
  "_21704_",
  "_21703_",
  "_21451_",
  "_21450_",
  "_16281_",
  "_16280_",
  "_16265_",
  "_16264_",
  "load_slew5368",
  "_16263_",
  "_16262_",
  "_16261_",
  "_16260_",
  "_16259_",
  "_16258_",
  "_16257_",
  "_16256_",
  "_16255_",
  "_16254_",
  "load_slew5261",
  "_16253_",
  "_16252_",
  "load_slew5278",
  "_16251_",
  "load_slew5445",
  "load_slew7419",
  "_16278_",
  "_16274_",
  "_16273_",
  "load_slew6986",
  "_16272_",
  "load_slew4837",
  "load_slew7745",
  "rebuffer897",
  "_16271_",
  "rebuffer860",
  "load_slew4645",
  "rebuffer926",
  "load_slew4720",
  "load_slew4772",
  "rebuffer824",
  "load_slew4601",
  "_16270_",
  "load_slew7108",
  "_16269_",
  "load_slew5222",
  "_16268_",
  "_16245_",
  "_16266_",
  "_16279_",
  "_16481_",
  "_16480_",
  "_16479_",
  "_16478_",
  "_16477_",
  "_16476_",
  "_16475_",
  "_16474_",
  "_16473_",
  "_16250_",
  "_16249_",
  "_16248_",
  "load_slew7107",
  "_16247_",
  "_16246_",
  "_16242_",
  "load_slew7106",
  "_16241_",
  "_16240_",
  "_16239_",
  "_16238_",
  "load_slew5238",
  "_16236_",
  "_16235_",
  "_16234_",
  "load_slew5371",
  "_16233_",
  "_16232_",
  "_16230_",
  "load_slew4625",
  "rebuffer925",
  "load_slew4719",
  "load_slew4771",
  "rebuffer823",
  "load_slew4600",
  "_16229_",
  "load_slew4699",
  "load_slew4836",
  "rebuffer896",
  "load_slew4672",
  "load_slew4808",
  "rebuffer859",
  "load_slew4644",
  "_16228_",
  "load_slew7350",
  "_16224_",
  "_16223_",
  "_16222_",
  "_16221_",
  "_16220_",
  "_16219_",
  "_16218_",
  "_16217_",
  "load_slew7105",
  "_16216_",
  "_16215_",
  "_16214_",
  "_16213_",
  "load_slew7418",
  "_16212_",
  "_16211_",
  "_16210_",
  "_16209_",
  "_16208_",
  "_16207_",
  "_16206_",
  "_16205_",
  "_16204_",
  "_16203_",
  "_16202_",
  "_16201_",
  "_16200_",
  "_16199_",
  "_16197_",
  "_16195_",
  "_16191_",
  "_16187_",
  "_16183_",
  "_16182_",
  "_16181_",
  "_16180_",
  "_16179_",
  "load_slew7209",
  "_16178_",
  "_16177_",
  "load_slew7677",
  "rebuffer895",
  "load_slew4671",
  "load_slew5976",
  "load_slew7663",
  "load_slew4624",
  "_16174_",
  "load_slew4698",
  "load_slew4869",
  "rebuffer2927",
  "load_slew4718",
  "load_slew4807",
  "rebuffer858",
  "load_slew4643",
  "load_slew7104",
  "_16173_",
  "_16172_",
  "load_slew4770",
  "rebuffer822",
  "load_slew4599",
  "_16169_",
  "load_slew7417",
  "_16168_",
  "_16152_",
  "_16151_",
  "_16150_",
  "_16149_",
  "_16148_",
  "_16147_",
  "_16146_",
  "_16145_",
  "rebuffer1749",
  "_16144_",
  "_16143_",
  "_16142_",
  "_16141_",
  "_16140_",
  "_16136_",
  "_16132_",
  "_16128_",
  "_16160_",
  "_16154_",
  "_16167_",
  "_16166_",
  "_16165_",
  "_16164_",
  "_16163_",
  "load_slew4623",
  "load_slew4833",
  "load_slew7854",
  "load_slew4832",
  "rebuffer894",
  "load_slew4670",
  "_16161_",
  "load_slew4697",
  "load_slew4868",
  "rebuffer2926",
  "load_slew4717",
  "load_slew4806",
  "rebuffer857",
  "load_slew4642",
  "_16159_",
  "_16158_",
  "load_slew4867",
  "rebuffer2342",
  "load_slew4598",
  "load_slew5710",
  "_16156_",
  "_16153_",
  "_16124_",
  "_16123_",
  "_16122_",
  "_16116_",
  "_16115_",
  "_16114_",
  "_16113_",
  "_16112_",
  "_16121_",
  "_16120_",
  "load_slew5235",
  "_16119_",
  "_16118_",
  "_16117_",
  "_16109_",
  "_16108_",
  "_16107_",
  "load_slew5471",
  "_16111_",
  "_16110_",
  "_16106_",
  "_16105_",
  "_16103_",
  "_16102_",
  "_16104_",
  "_16095_",
  "_16101_",
  "_16100_",
  "load_slew4831",
  "rebuffer893",
  "load_slew4769",
  "rebuffer820",
  "load_slew4597",
  "_16099_",
  "rebuffer2349",
  "load_slew4716",
  "_16098_",
  "_16094_",
  "_16093_",
  "load_slew4641",
  "_16090_",
  "_16089_",
  "_16088_",
  "load_slew7103",
  "_16087_",
  "_16086_",
  "_16085_",
  "_16084_",
  "_16083_",
  "_16082_",
  "_16081_",
  "load_slew5436",
  "_16080_",
  "rebuffer2348",
  "load_slew4715",
  "load_slew6985",
  "_16079_",
  "load_slew4830",
  "rebuffer892",
  "load_slew4768",
  "rebuffer819",
  "load_slew4596",
  "_16078_",
  "load_slew4805",
  "rebuffer856",
  "load_slew4640",
  "_16075_",
  "_16074_",
  "_16073_",
  "_16072_",
  "_16071_",
  "load_slew5470",
  "_16070_",
  "_16069_",
  "_16068_",
  "_16067_",
  "_16066_",
  "_16065_",
  "_16064_",
  "_16063_",
  "_16062_",
  "_16058_",
  "_16057_",
  "_16056_",
  "_16052_",
  "_16048_",
  "_16047_",
  "_16046_",
  "_16045_",
  "_16032_",
  "_16019_",
  "_16018_",
  "_16017_",
  "_16026_",
  "_16025_",
  "_16024_",
  "_16023_",
  "_16022_",
  "_16031_",
  "_16030_",
  "_16029_",
  "_16028_",
  "_16027_",
  "_16020_",
  "_16021_",
  "_16041_",
  "_16040_",
  "_16039_",
  "_16038_",
  "load_slew4696",
  "rebuffer2347",
  "load_slew4714",
  "load_slew6428",
  "load_slew6984",
  "_16036_",
  "load_slew4829",
  "rebuffer891",
  "load_slew4669",
  "load_slew4767",
  "rebuffer818",
  "load_slew4595",
  "_16035_",
  "load_slew4804",
  "rebuffer855",
  "load_slew4639",
  "_16043_",
  "_16042_",
  "_16044_",
  "_16016_",
  "_16015_",
  "_16010_",
  "_15997_",
  "_15996_",
  "_15994_",
  "_15993_",
  "_15992_",
  "_15991_",
  "_15990_",
  "_15989_",
  "_16002_",
  "_16001_",
  "_16000_",
  "_15999_",
  "_15998_",
  "_16005_",
  "_16004_",
  "_16014_",
  "_15988_",
  "_15987_",
  "load_slew6982",
  "_15986_",
  "load_slew4828",
  "rebuffer890",
  "load_slew4668",
  "load_slew4766",
  "rebuffer817",
  "load_slew4594",
  "_15985_",
  "rebuffer854",
  "load_slew4638",
  "_16011_",
  "_16013_",
  "_16012_",
  "_16008_",
  "_16007_",
  "load_slew4695",
  "rebuffer2346",
  "load_slew4713",
  "load_slew6427",
  "_21490_",
  "_21489_",
  "_21449_",
  "_16472_",
  "_16471_",
  "_16470_",
  "_16469_",
  "_16468_",
  "_16467_",
  "_16466_",
  "load_slew7283",
  "rebuffer1743",
  "load_slew7253",
  "load_slew6553",
  "rebuffer1417",
  "load_slew5978",
  "load_slew7146",
  "rebuffer1732",
  "_16465_",
  "_16464_",
  "_16463_",
  "_16458_",
  "_16457_",
  "_16456_",
  "_16455_",
  "_16454_",
  "_16459_",
  "_16462_",
  "_16460_",
  "_16461_",
  "_16453_",
  "load_slew6989",
  "_16449_",
  "load_slew7678",
  "load_slew4842",
  "rebuffer903",
  "load_slew4678",
  "load_slew4779",
  "load_slew4778",
  "rebuffer830",
  "load_slew4607",
  "_16450_",
  "load_slew4809",
  "rebuffer866",
  "load_slew4651",
  "rebuffer931",
  "load_slew4727",
  "load_slew4628",
  "load_slew7352",
  "_16452_",
  "_16451_",
  "_16447_",
  "_16448_",
  "_16446_",
  "load_slew7484",
  "_16445_",
  "_16444_",
  "_16443_",
  "_16442_",
  "_16441_",
  "_16440_",
  "_16439_",
  "_16438_",
  "_16437_",
  "load_slew4871",
  "rebuffer2925",
  "rebuffer902",
  "load_slew4677",
  "_16434_",
  "_16430_",
  "_16426_",
  "_16422_",
  "_16421_",
  "load_slew5441",
  "_16420_",
  "rebuffer865",
  "load_slew4650",
  "load_slew4627",
  "load_slew4777",
  "rebuffer829",
  "load_slew4606",
  "_16419_",
  "rebuffer930",
  "load_slew4726",
  "load_slew7667",
  "load_slew4702",
  "_16418_",
  "_16417_",
  "_16416_",
  "_16415_",
  "_16414_",
  "_16413_",
  "_16412_",
  "_16411_",
  "_16410_",
  "_16409_",
  "_16408_",
  "_16407_",
  "_16406_",
  "_16405_",
  "_16404_",
  "load_slew7213",
  "_16393_",
  "_16392_",
  "load_slew5384",
  "_16391_",
  "_16390_",
  "_16389_",
  "_16403_",
  "_16402_",
  "_16401_",
  "load_slew7270",
  "_16395_",
  "_15879_",
  "load_slew7102",
  "_15878_",
  "load_slew5447",
  "_15874_",
  "load_slew4701",
  "rebuffer929",
  "load_slew4725",
  "_15871_",
  "_15869_",
  "load_slew4841",
  "rebuffer901",
  "load_slew4676",
  "_15859_",
  "load_slew4626",
  "rebuffer864",
  "load_slew4649",
  "load_slew4776",
  "rebuffer828",
  "load_slew4605",
  "load_slew7113",
  "_16394_",
  "_16388_",
  "_16387_",
  "_16386_",
  "_16385_",
  "_16384_",
  "_16400_",
  "_16399_",
  "load_slew5286",
  "_16398_",
  "_16397_",
  "_16396_",
  "_16383_",
  "load_slew7420",
  "_16382_",
  "_16381_",
  "_16373_",
  "_16372_",
  "_16371_",
  "load_slew7269",
  "_16378_",
  "_16377_",
  "_16376_",
  "_16375_",
  "_16374_",
  "_16370_",
  "load_slew7112",
  "_16369_",
  "load_slew5383",
  "_16368_",
  "_16367_",
  "_16366_",
  "_16380_",
  "_16379_",
  "_16365_",
  "load_slew6988",
  "_16364_",
  "rebuffer863",
  "load_slew4648",
  "load_slew4775",
  "rebuffer827",
  "load_slew4604",
  "_16363_",
  "rebuffer2350",
  "load_slew4724",
  "rebuffer1104",
  "load_slew5712",
  "_16362_",
  "_16361_",
  "_16360_",
  "load_slew4840",
  "rebuffer900",
  "load_slew7747",
  "load_slew4675",
  "_16358_",
  "load_slew5446",
  "load_slew7212",
  "_16356_",
  "_16355_",
  "_16354_",
  "_16353_",
  "_16352_",
  "_16351_",
  "_16350_",
  "_16349_",
  "_16338_",
  "_16337_",
  "load_slew6975",
  "_16336_",
  "_16335_",
  "_16334_",
  "load_slew7210",
  "_16333_",
  "load_slew7110",
  "_16332_",
  "load_slew5382",
  "_16331_",
  "_16330_",
  "_16329_",
  "load_slew7268",
  "_16328_",
  "_16327_",
  "_16326_",
  "load_slew7082",
  "_16325_",
  "_16324_",
  "_16323_",
  "_16348_",
  "_16347_",
  "_16346_",
  "load_slew7211",
  "_16345_",
  "_16344_",
  "load_slew7111",
  "_16343_",
  "_16342_",
  "load_slew4700",
  "rebuffer928",
  "load_slew4723",
  "load_slew4722",
  "load_slew5979",
  "_16341_",
  "_16340_",
  "rebuffer862",
  "load_slew4647",
  "load_slew4774",
  "rebuffer826",
  "load_slew4603",
  "_16339_",
  "_16243_",
  "load_slew4839",
  "rebuffer899",
  "load_slew4674",
  "_15983_",
  "_16237_",
  "load_slew5440",
  "_16322_",
  "load_slew7101",
  "_16321_",
  "_16292_",
  "_16291_",
  "load_slew7083",
  "rebuffer1723",
  "_16290_",
  "load_slew7155",
  "_16289_",
  "load_slew6962",
  "rebuffer1722",
  "_16288_",
  "rebuffer1721",
  "load_slew6960",
  "_16287_",
  "_16286_",
  "_16285_",
  "load_slew6957",
  "_15995_",
  "_16284_",
  "load_slew7084",
  "rebuffer1725",
  "load_slew5377",
  "rebuffer1724",
  "load_slew6955",
  "_16283_",
  "load_slew6958",
  "rebuffer1720",
  "rebuffer1719",
  "_16282_",
  "load_slew6736",
  "load_slew7081",
  "rebuffer1716",
  "load_slew6956",
  "_16320_",
  "_16319_",
  "_16231_",
  "load_slew7109",
  "_16318_",
  "load_slew6976",
  "_16317_",
  "load_slew6821",
  "rebuffer861",
  "load_slew4646",
  "load_slew4773",
  "rebuffer825",
  "load_slew4602",
  "load_slew6987",
  "_16316_",
  "load_slew6738",
  "rebuffer927",
  "load_slew4721",
  "_16315_",
  "load_slew4991",
  "load_slew4990",
  "rebuffer1415",
  "_16314_",
  "_16313_",
  "_15867_",
  "load_slew7756",
  "load_slew4838",
  "rebuffer898",
  "load_slew4673",
  "_16310_",
  "_16306_",
  "_16302_",
  "_16300_",
  "load_slew7351",
  "_16298_",
  "_16297_",
  "_16296_",
  "rebuffer1731",
  "load_slew7085",
  "rebuffer1730",
  "rebuffer1729",
  "_16295_",
  "load_slew6981",
  "load_slew6980",
  "_16294_",
  "load_slew7154",
  "rebuffer1744",
  "load_slew6979",
  "_16293_",
  "load_slew6983",
  "_16003_",
  "load_slew6959",
  "_15982_",
  "_15981_",
  "_15980_",
  "_15975_",
  "_15974_",
  "load_slew6750",
  "_15973_",
  "load_slew6749",
  "_15972_",
  "load_slew6748",
  "_15971_",
  "_15970_",
  "_15969_",
  "_15968_",
  "load_slew6747",
  "_15967_",
  "_15966_",
  "_15877_",
  "_15876_",
  "_15965_",
  "load_slew6978",
  "_15964_",
  "_15963_",
  "load_slew5977",
  "_15962_",
  "_15961_",
  "_15960_",
  "rebuffer1750",
  "_15948_",
  "_15947_",
  "_15875_",
  "_15959_",
  "load_slew4694",
  "_15873_",
  "load_slew4712",
  "load_slew4711",
  "load_slew6902",
  "rebuffer1660",
  "_15872_",
  "load_slew6425",
  "_15870_",
  "load_slew6977",
  "_15957_",
  "load_slew4827",
  "rebuffer889",
  "load_slew6823",
  "rebuffer1576",
  "_15865_",
  "load_slew6822",
  "rebuffer1575",
  "_15858_",
  "load_slew4765",
  "rebuffer816",
  "load_slew4593",
  "load_slew6819",
  "rebuffer1573",
  "_15856_",
  "_15956_",
  "load_slew6737",
  "_15863_",
  "load_slew7664",
  "load_slew4637",
  "load_slew6820",
  "rebuffer1574",
  "_15857_",
  "_15946_",
  "_15945_",
  "_15944_",
  "_15943_",
  "load_slew6974",
  "_15942_",
  "_15941_",
  "load_slew6973",
  "_15940_",
  "_15939_",
  "_15938_",
  "load_slew6972",
  "_15937_",
  "_15936_",
  "load_slew6971",
  "_15935_",
  "_15934_",
  "load_slew6970",
  "_15933_",
  "_15932_",
  "_15931_",
  "load_slew6969",
  "_15930_",
  "_15929_",
  "rebuffer1748",
  "_15928_",
  "_15927_",
  "_15926_",
  "_15925_",
  "_15924_",
  "load_slew6968",
  "_15923_",
  "_15922_",
  "load_slew6967",
  "_15921_",
  "_15920_",
  "load_slew6966",
  "_15919_",
  "_15918_",
  "_15861_",
  "_15917_",
  "_15916_",
  "rebuffer1726",
  "_15915_",
  "_15914_",
  "load_slew6746",
  "_15913_",
  "_15912_",
  "load_slew6965",
  "_15911_",
  "_15910_",
  "load_slew6745",
  "_15909_",
  "load_slew6964",
  "_15908_",
  "_15907_",
  "_15906_",
  "_15905_",
  "load_slew6963",
  "_15904_",
  "_15903_",
  "load_slew6744",
  "_15902_",
  "_15901_",
  "load_slew6961",
  "_15900_",
  "load_slew6743",
  "_15899_",
  "_15898_",
  "_15897_",
  "_15896_",
  "_15895_",
  "_15894_",
  "_15893_",
  "_15892_",
  "load_slew6742",
  "_15891_",
  "_15890_",
  "_15889_",
  "load_slew6741",
  "_15888_",
  "load_slew6424",
  "_15866_",
  "load_slew6740",
  "_15887_",
  "_15862_",
  "_15886_",
  "_15860_",
  "_15885_",
  "_15884_",
  "load_slew6735",
  "load_slew6739",
  "_15883_",
  "_15882_",
  "_15881_",
  "_15880_",
  "_15855_",
  "_15854_",
  "_15853_",
  "_15852_",
  "_15851_",
  "_15850_",
  "load_slew5467",
  "_15849_",
  "_15848_",
  "_15847_",
  "_15846_",
  "_15845_",
  "load_slew6734",
  "_15842_",
  "_15841_",
  "_15840_",
  "_15839_",
  "_15844_",
  "_15843_",
  "rebuffer7819",
  "_15979_",
  "_15838_",
  "_15837_",
  "load_slew7267",
  "_15829_",
  "_15828_",
  "_15825_",
  "_15821_",
  "_15820_",
  "_15819_",
  "_15818_",
  "_15817_",
  "_15816_",
  "_15815_",
  "_15814_",
  "_15813_",
  "_15812_",
  "_15811_",
  "_15810_",
  "_15809_",
  "load_slew5688",
  "_15808_",
  "_15807_",
  "_15806_",
  "_15805_",
  "_15804_",
  "_15799_",
  "_15798_",
  "_15793_",
  "_15792_",
  "_15788_",
  "_15781_",
  "_15787_",
  "_15786_",
  "_15780_",
  "_15779_",
  "_15778_",
  "_15777_",
  "_15776_",
  "_15775_",
  "_15774_",
  "_15773_",
  "_15772_",
  "_15771_",
  "_15770_",
  "_15769_",
  "_15768_",
  "_15767_",
  "load_slew6251",
  "load_slew5844",
  "_15836_",
  "load_slew4693",
  "load_slew4710",
  "_15833_",
  "_15832_",
  "load_slew4870",
  "load_slew2780",
  "rebuffer814",
  "rebuffer852",
  "load_slew4636",
  "load_slew7662",
  "load_slew4622",
  "load_slew4826",
  "load_slew4825",
  "rebuffer888",
  "load_slew4667",
  "u_regs.seg_rdata[0]$_SDFF_PP0_",
  "u_regs.seg_rdata[1]$_SDFF_PP0_",
  "u_regs.seg_rdata[2]$_SDFF_PP0_",
  "u_regs.seg_rdata[3]$_SDFF_PP0_",
  "u_regs.seg_rdata[4]$_SDFF_PP0_",
  "u_regs.seg_rdata[5]$_SDFF_PP0_",
  "u_regs.seg_rdata[6]$_SDFF_PP0_",
  "u_regs.seg_rdata[7]$_SDFF_PP0_",
  "u_regs.seg_rdata[8]$_SDFF_PP0_",
  "u_regs.seg_rdata[9]$_SDFF_PP0_",
  "u_regs.seg_rdata[10]$_SDFF_PP0_",
  "u_regs.seg_rdata[11]$_SDFF_PP0_",
  "u_regs.seg_rdata[12]$_SDFF_PP0_",
  "u_regs.seg_rdata[13]$_SDFF_PP0_",
  "u_regs.seg_rdata[14]$_SDFF_PP0_",
  "u_regs.seg_rdata[15]$_SDFF_PP0_",
  "u_regs.limit_count[0]$_SDFFE_PP0P_",
  "u_regs.limit_count[1]$_SDFFE_PP0P_",
  "u_regs.limit_count[2]$_SDFFE_PP0P_",
  "u_regs.limit_count[3]$_SDFFE_PP0P_",
  "u_regs.limit_count[4]$_SDFFE_PP0P_",
  "u_regs.limit_count[5]$_SDFFE_PP0P_",
  "u_regs.limit_count[6]$_SDFFE_PP0P_",
  "u_regs.limit_count[7]$_SDFFE_PP0P_",
  "u_regs.limit_count[8]$_SDFFE_PP0P_",
  "u_regs.limit_count[9]$_SDFFE_PP0P_",
  "u_regs.limit_count[10]$_SDFFE_PP0P_",
  "u_regs.limit_count[11]$_SDFFE_PP0P_",
  "u_regs.limit_count[12]$_SDFFE_PP0P_",
  "u_regs.limit_count[13]$_SDFFE_PP0P_",
  "u_regs.limit_count[14]$_SDFFE_PP0P_",
  "u_regs.limit_count[15]$_SDFFE_PP0P_",
  "u_regs.limit_low_flag$_SDFF_PP0_",
  "u_regs.limit_high_flag$_SDFF_PP0_",
  "u_regs.hit_limit$_SDFFE_PP0P_",
  "u_pwl.limit_low$_SDFF_PP0_",
  "u_pwl.limit_high$_SDFF_PP0_",
]
reason = "ECO 1 (revision 2) removes the listed logic cells, which the rewired end points left without a load, and adds the listed registers of the limit events register, each hung on the nearest leaf of its clock's tree; no other cell, pin, outline edge or tree cell changes"

# ECO goals; the derivation is in flow/scripts/eco_frozen.tcl and runs/eco_1.rst
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_added"
max = 843
[[goal]]
figure = "cells_removed"
max = 1330
[[goal]]
figure = "nets_rerouted"
max = 7535
# ECO_FROZEN_END
