include = ["signoff/pji_chip.limits.toml", "signoff/pji_chip.common.toml"]
name = "pji_chip_eco2"
design = "build/eco2/design.json"
# a flat die of 7.5 mm2 and 100,000 cells
patience = 2

[files]
synth = "build/eco2/synth/pji_chip.v"
def = "build/eco2/final/pji_chip.def"
gds = "build/eco2/final/pji_chip.gds"

# the kit's views with its pads and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# the ECO against release 1.2's routed database
[frozen]
start = "build/flow/final/pji_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the supply grid above the signal layers
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# Every filler is removed by the edit and the gaps are filled again by fillers named ECO2_FILLER_*. The check
# counts no filler, and an entry for them would match no change, so they have none. The list below holds the
# gates that the edit leaves without a load, and is written by scripts/eco2_frozen.py from the patch.
except = [
    "fanout19719", "fanout19748", "fanout19827", "fanout33937", "fanout35876", "fanout35877", "hold30693",
    "hold30859", "hold39015", "load_slew23672", "load_slew24034", "load_slew24246", "load_slew24315",
    "load_slew24521", "load_slew24523", "load_slew24568", "load_slew25311", "load_slew25312", "load_slew25555",
    "load_slew33934", "load_slew33971", "rebuffer10039", "rebuffer10040", "rebuffer10041", "rebuffer10042",
    "rebuffer10043", "rebuffer10044", "rebuffer10045", "rebuffer10048", "rebuffer10049", "rebuffer10050",
    "rebuffer10053", "rebuffer10202", "rebuffer10203", "rebuffer10204", "rebuffer10205", "rebuffer10206",
    "rebuffer10208", "rebuffer10210", "rebuffer10239", "rebuffer10243", "rebuffer10244", "rebuffer10276",
    "rebuffer10277", "rebuffer10278", "rebuffer10279", "rebuffer10280", "rebuffer10281", "rebuffer10282",
    "rebuffer10283", "rebuffer10285", "rebuffer10286", "rebuffer10287", "rebuffer10288", "rebuffer10361",
    "rebuffer10362", "rebuffer10363", "rebuffer10364", "rebuffer10529", "rebuffer10530", "rebuffer10534",
    "rebuffer10535", "rebuffer10593", "rebuffer10594", "rebuffer10808", "rebuffer15692", "rebuffer16098",
    "rebuffer16168", "rebuffer16185", "rebuffer16186", "rebuffer16187", "rebuffer16188", "rebuffer16189",
    "rebuffer17351", "rebuffer17376", "rebuffer17377", "rebuffer26487", "rebuffer6123", "rebuffer6182",
    "rebuffer6272", "rebuffer9439", "rebuffer9863", "rebuffer9865", "rebuffer9867", "rebuffer9868", "rebuffer9869",
    "rebuffer9870", "rebuffer9872", "rebuffer9873", "rebuffer9874", "rebuffer9955", "rebuffer9956", "rebuffer9959",
    "rebuffer9960", "rebuffer9964", "rebuffer9965", "rebuffer9966", "rebuffer9968", "u_core.u_lane0.u_gen._04156_",
    "u_core.u_lane0.u_gen._04157_", "u_core.u_lane0.u_gen._04630_", "u_core.u_lane0.u_gen._05503_",
    "u_core.u_lane0.u_gen._05504_", "u_core.u_lane0.u_gen._05505_", "u_core.u_lane0.u_gen._05600_",
    "u_core.u_lane0.u_gen._05722_", "u_core.u_lane0.u_gen._05723_", "u_core.u_lane0.u_gen._05724_",
    "u_core.u_lane0.u_gen._05725_", "u_core.u_lane0.u_gen._05728_", "u_core.u_lane0.u_gen._05730_",
    "u_core.u_lane0.u_gen._05732_", "u_core.u_lane0.u_gen._05736_", "u_core.u_lane0.u_gen._05738_",
    "u_core.u_lane0.u_gen._05740_", "u_core.u_lane0.u_gen._05742_", "u_core.u_lane0.u_gen._05744_",
    "u_core.u_lane0.u_gen._05746_", "u_core.u_lane0.u_gen._05748_", "u_core.u_lane0.u_gen._05749_",
    "u_core.u_lane0.u_gen._05762_", "u_core.u_lane0.u_gen._05763_", "u_core.u_lane0.u_gen._05764_",
    "u_core.u_lane0.u_gen._05765_", "u_core.u_lane0.u_gen._05766_", "u_core.u_lane0.u_gen._05768_",
    "u_core.u_lane0.u_gen._05770_", "u_core.u_lane0.u_gen._05772_", "u_core.u_lane0.u_gen._05774_",
    "u_core.u_lane0.u_gen._05776_", "u_core.u_lane0.u_gen._05778_", "u_core.u_lane0.u_gen._05796_",
    "u_core.u_lane0.u_gen._05797_", "u_core.u_lane0.u_gen._05798_", "u_core.u_lane0.u_gen._05799_",
    "u_core.u_lane0.u_gen._05800_", "u_core.u_lane0.u_gen._05801_", "u_core.u_lane0.u_gen._05802_",
    "u_core.u_lane0.u_gen._05803_", "u_core.u_lane0.u_gen._05804_", "u_core.u_lane0.u_gen._05805_",
    "u_core.u_lane0.u_gen._05806_", "u_core.u_lane0.u_gen._05807_", "u_core.u_lane0.u_gen._05808_",
    "u_core.u_lane0.u_gen._05826_", "u_core.u_lane0.u_gen._05831_", "u_core.u_lane0.u_gen._05835_",
    "u_core.u_lane0.u_gen._05852_", "u_core.u_lane0.u_gen._05889_", "u_core.u_lane0.u_gen._05901_",
    "u_core.u_lane0.u_gen._05941_", "u_core.u_lane0.u_gen._05942_", "u_core.u_lane0.u_gen._05945_",
    "u_core.u_lane0.u_gen._05946_", "u_core.u_lane0.u_gen._05947_", "u_core.u_lane0.u_gen._05948_",
    "u_core.u_lane0.u_gen._05970_", "u_core.u_lane0.u_gen._06027_", "u_core.u_lane0.u_gen._06029_",
    "u_core.u_lane0.u_gen._06037_", "u_core.u_lane0.u_gen._06039_", "u_core.u_lane0.u_gen._06067_",
    "u_core.u_lane0.u_gen._06087_", "u_core.u_lane0.u_gen._06088_", "u_core.u_lane0.u_gen._06094_",
    "u_core.u_lane0.u_gen._06103_", "u_core.u_lane0.u_gen._06104_", "u_core.u_lane0.u_gen._06131_",
    "u_core.u_lane0.u_gen._06132_", "u_core.u_lane0.u_gen._06210_", "u_core.u_lane0.u_gen._06212_",
    "u_core.u_lane0.u_gen._06225_", "u_core.u_lane0.u_gen._06227_", "u_core.u_lane0.u_gen._06229_",
    "u_core.u_lane0.u_gen._06231_", "u_core.u_lane0.u_gen._06233_", "u_core.u_lane0.u_gen._06235_",
    "u_core.u_lane0.u_gen._06237_", "u_core.u_lane0.u_gen._06238_", "u_core.u_lane0.u_gen._06251_",
    "u_core.u_lane0.u_gen._06252_", "u_core.u_lane0.u_gen._06253_", "u_core.u_lane0.u_gen._06255_",
    "u_core.u_lane0.u_gen._06257_", "u_core.u_lane0.u_gen._06259_", "u_core.u_lane0.u_gen._06261_",
    "u_core.u_lane0.u_gen._06263_", "u_core.u_lane0.u_gen._06381_", "u_core.u_lane0.u_gen._06383_",
    "u_core.u_lane0.u_gen._06479_", "u_core.u_lane0.u_gen._06480_", "u_core.u_lane0.u_gen._06481_",
    "u_core.u_lane0.u_gen._06484_", "u_core.u_lane0.u_gen._06485_", "u_core.u_lane0.u_gen._06487_",
    "u_core.u_lane0.u_gen._06550_", "u_core.u_lane0.u_gen._06559_", "u_core.u_lane0.u_gen._06562_",
    "u_core.u_lane0.u_gen._06564_", "u_core.u_lane0.u_gen._06677_", "u_core.u_lane0.u_gen._06679_",
    "u_core.u_lane0.u_gen._06681_", "u_core.u_lane0.u_gen._06717_", "u_core.u_lane0.u_gen._06718_",
    "u_core.u_lane0.u_gen._06727_", "u_core.u_lane0.u_gen._06740_", "u_core.u_lane0.u_gen._06741_",
    "u_core.u_lane0.u_gen._06747_", "u_core.u_lane0.u_gen._06848_", "u_core.u_lane0.u_gen._06850_",
    "u_core.u_lane0.u_gen._06851_", "u_core.u_lane0.u_gen._06852_", "u_core.u_lane0.u_gen._06853_",
    "u_core.u_lane0.u_gen._06854_", "u_core.u_lane0.u_gen._06855_", "u_core.u_lane0.u_gen._06944_",
    "u_core.u_lane0.u_gen._06950_", "u_core.u_lane0.u_gen._06985_", "u_core.u_lane0.u_gen._06986_",
    "u_core.u_lane0.u_gen._07014_", "u_core.u_lane0.u_gen._07015_", "u_core.u_lane0.u_gen._07016_",
    "u_core.u_lane0.u_gen._07394_", "u_core.u_lane0.u_gen._07395_", "u_core.u_lane0.u_gen._07396_",
    "u_core.u_lane0.u_gen._07397_", "u_core.u_lane0.u_gen._07398_", "u_core.u_lane0.u_gen._07400_",
    "u_core.u_lane0.u_gen._07401_", "u_core.u_lane0.u_gen._07402_", "u_core.u_lane0.u_gen._07404_",
    "u_core.u_lane0.u_gen._07405_", "u_core.u_lane0.u_gen._07408_", "u_core.u_lane0.u_gen._07471_",
    "u_core.u_lane0.u_gen._07472_", "u_core.u_lane0.u_gen._07473_", "u_core.u_lane0.u_gen._07508_",
    "u_core.u_lane0.u_gen._07509_", "u_core.u_lane0.u_gen._07746_", "u_core.u_lane0.u_gen._07747_",
    "u_core.u_lane0.u_gen._07748_", "u_core.u_lane0.u_gen._07749_", "u_core.u_lane0.u_gen._07752_",
    "u_core.u_lane0.u_gen._07824_", "u_core.u_lane0.u_gen._07834_", "u_core.u_lane0.u_gen._07835_",
    "u_core.u_lane0.u_gen._07836_", "u_core.u_lane0.u_gen._07842_", "u_core.u_lane0.u_gen._07843_",
    "u_core.u_lane0.u_gen._07844_", "u_core.u_lane0.u_gen._07845_", "u_core.u_lane0.u_gen._07914_",
    "u_core.u_lane1.u_gen._04331_", "u_core.u_lane1.u_gen._04406_", "u_core.u_lane1.u_gen._05367_",
    "u_core.u_lane1.u_gen._05368_", "u_core.u_lane1.u_gen._05369_", "u_core.u_lane1.u_gen._05370_",
    "u_core.u_lane1.u_gen._05371_", "u_core.u_lane1.u_gen._05372_", "u_core.u_lane1.u_gen._05376_",
    "u_core.u_lane1.u_gen._05381_", "u_core.u_lane1.u_gen._05838_", "u_core.u_lane1.u_gen._05843_",
    "u_core.u_lane1.u_gen._05888_", "u_core.u_lane1.u_gen._05912_", "u_core.u_lane1.u_gen._05955_",
    "u_core.u_lane1.u_gen._05958_", "u_core.u_lane1.u_gen._05962_", "u_core.u_lane1.u_gen._06175_",
    "u_core.u_lane1.u_gen._06177_", "u_core.u_lane1.u_gen._06179_", "u_core.u_lane1.u_gen._06181_",
    "u_core.u_lane1.u_gen._06183_", "u_core.u_lane1.u_gen._06185_", "u_core.u_lane1.u_gen._06186_",
    "u_core.u_lane1.u_gen._06187_", "u_core.u_lane1.u_gen._06188_", "u_core.u_lane1.u_gen._06189_",
    "u_core.u_lane1.u_gen._06191_", "u_core.u_lane1.u_gen._06193_", "u_core.u_lane1.u_gen._06195_",
    "u_core.u_lane1.u_gen._06197_", "u_core.u_lane1.u_gen._06198_", "u_core.u_lane1.u_gen._06201_",
    "u_core.u_lane1.u_gen._06203_", "u_core.u_lane1.u_gen._06205_", "u_core.u_lane1.u_gen._06207_",
    "u_core.u_lane1.u_gen._06208_", "u_core.u_lane1.u_gen._06209_", "u_core.u_lane1.u_gen._06219_",
    "u_core.u_lane1.u_gen._06220_", "u_core.u_lane1.u_gen._06235_", "u_core.u_lane1.u_gen._06236_",
    "u_core.u_lane1.u_gen._06237_", "u_core.u_lane1.u_gen._06238_", "u_core.u_lane1.u_gen._06239_",
    "u_core.u_lane1.u_gen._06240_", "u_core.u_lane1.u_gen._06241_", "u_core.u_lane1.u_gen._06242_",
    "u_core.u_lane1.u_gen._06244_", "u_core.u_lane1.u_gen._06252_", "u_core.u_lane1.u_gen._06253_",
    "u_core.u_lane1.u_gen._06255_", "u_core.u_lane1.u_gen._06256_", "u_core.u_lane1.u_gen._06260_",
    "u_core.u_lane1.u_gen._06267_", "u_core.u_lane1.u_gen._06268_", "u_core.u_lane1.u_gen._06270_",
    "u_core.u_lane1.u_gen._06271_", "u_core.u_lane1.u_gen._06272_", "u_core.u_lane1.u_gen._06273_",
    "u_core.u_lane1.u_gen._06338_", "u_core.u_lane1.u_gen._06431_", "u_core.u_lane1.u_gen._06568_",
    "u_core.u_lane1.u_gen._06569_", "u_core.u_lane1.u_gen._06571_", "u_core.u_lane1.u_gen._06674_",
    "u_core.u_lane1.u_gen._06675_", "u_core.u_lane1.u_gen._06676_", "u_core.u_lane1.u_gen._06677_",
    "u_core.u_lane1.u_gen._06678_", "u_core.u_lane1.u_gen._06679_", "u_core.u_lane1.u_gen._06680_",
    "u_core.u_lane1.u_gen._06681_", "u_core.u_lane1.u_gen._06688_", "u_core.u_lane1.u_gen._06740_",
    "u_core.u_lane1.u_gen._06764_", "u_core.u_lane1.u_gen._06768_", "u_core.u_lane1.u_gen._06770_",
    "u_core.u_lane1.u_gen._06772_", "u_core.u_lane1.u_gen._06774_", "u_core.u_lane1.u_gen._06776_",
    "u_core.u_lane1.u_gen._06778_", "u_core.u_lane1.u_gen._06779_", "u_core.u_lane1.u_gen._06782_",
    "u_core.u_lane1.u_gen._06784_", "u_core.u_lane1.u_gen._06786_", "u_core.u_lane1.u_gen._06788_",
    "u_core.u_lane1.u_gen._06790_", "u_core.u_lane1.u_gen._06792_", "u_core.u_lane1.u_gen._06794_",
    "u_core.u_lane1.u_gen._06807_", "u_core.u_lane1.u_gen._06836_", "u_core.u_lane1.u_gen._06838_",
    "u_core.u_lane1.u_gen._06840_", "u_core.u_lane1.u_gen._06842_", "u_core.u_lane1.u_gen._06843_",
    "u_core.u_lane1.u_gen._06844_", "u_core.u_lane1.u_gen._06846_", "u_core.u_lane1.u_gen._06847_",
    "u_core.u_lane1.u_gen._06881_", "u_core.u_lane1.u_gen._06897_", "u_core.u_lane1.u_gen._06898_",
    "u_core.u_lane1.u_gen._06920_", "u_core.u_lane1.u_gen._06922_", "u_core.u_lane1.u_gen._06927_",
    "u_core.u_lane1.u_gen._06961_", "u_core.u_lane1.u_gen._06962_", "u_core.u_lane1.u_gen._06963_",
    "u_core.u_lane1.u_gen._06964_", "u_core.u_lane1.u_gen._06975_", "u_core.u_lane1.u_gen._07209_",
    "u_core.u_lane1.u_gen._07270_", "u_core.u_lane1.u_gen._07272_", "u_core.u_lane1.u_gen._07273_",
    "u_core.u_lane1.u_gen._07274_", "u_core.u_lane1.u_gen._07275_", "u_core.u_lane1.u_gen._07276_",
    "u_core.u_lane1.u_gen._07287_", "u_core.u_lane1.u_gen._07299_", "u_core.u_lane1.u_gen._07300_",
    "u_core.u_lane1.u_gen._07326_", "u_core.u_lane1.u_gen._07337_", "u_core.u_lane1.u_gen._07338_",
    "u_core.u_lane1.u_gen._07364_", "u_core.u_lane1.u_gen._07776_", "u_core.u_lane2.u_gen._04490_",
    "u_core.u_lane2.u_gen._05364_", "u_core.u_lane2.u_gen._06157_", "u_core.u_lane2.u_gen._06159_",
    "u_core.u_lane2.u_gen._06161_", "u_core.u_lane2.u_gen._06163_", "u_core.u_lane2.u_gen._06166_",
    "u_core.u_lane2.u_gen._06167_", "u_core.u_lane2.u_gen._06168_", "u_core.u_lane2.u_gen._06170_",
    "u_core.u_lane2.u_gen._06172_", "u_core.u_lane2.u_gen._06174_", "u_core.u_lane2.u_gen._06176_",
    "u_core.u_lane2.u_gen._06182_", "u_core.u_lane2.u_gen._06184_", "u_core.u_lane2.u_gen._06186_",
    "u_core.u_lane2.u_gen._06188_", "u_core.u_lane2.u_gen._06190_", "u_core.u_lane2.u_gen._06192_",
    "u_core.u_lane2.u_gen._06194_", "u_core.u_lane2.u_gen._06196_", "u_core.u_lane2.u_gen._06198_",
    "u_core.u_lane2.u_gen._06200_", "u_core.u_lane2.u_gen._06202_", "u_core.u_lane2.u_gen._06204_",
    "u_core.u_lane2.u_gen._06206_", "u_core.u_lane2.u_gen._06210_", "u_core.u_lane2.u_gen._06212_",
    "u_core.u_lane2.u_gen._06214_", "u_core.u_lane2.u_gen._06216_", "u_core.u_lane2.u_gen._06218_",
    "u_core.u_lane2.u_gen._06220_", "u_core.u_lane2.u_gen._06226_", "u_core.u_lane2.u_gen._06228_",
    "u_core.u_lane2.u_gen._06230_", "u_core.u_lane2.u_gen._06232_", "u_core.u_lane2.u_gen._06234_",
    "u_core.u_lane2.u_gen._06238_", "u_core.u_lane2.u_gen._06240_", "u_core.u_lane2.u_gen._06244_",
    "u_core.u_lane2.u_gen._06246_", "u_core.u_lane2.u_gen._06248_", "u_core.u_lane2.u_gen._06249_",
    "u_core.u_lane2.u_gen._06250_", "u_core.u_lane2.u_gen._06251_", "u_core.u_lane2.u_gen._06252_",
    "u_core.u_lane2.u_gen._06254_", "u_core.u_lane2.u_gen._06256_", "u_core.u_lane2.u_gen._06258_",
    "u_core.u_lane2.u_gen._06260_", "u_core.u_lane2.u_gen._06262_", "u_core.u_lane2.u_gen._06263_",
    "u_core.u_lane2.u_gen._06280_", "u_core.u_lane2.u_gen._06281_", "u_core.u_lane2.u_gen._06282_",
    "u_core.u_lane2.u_gen._06284_", "u_core.u_lane2.u_gen._06285_", "u_core.u_lane2.u_gen._06286_",
    "u_core.u_lane2.u_gen._06288_", "u_core.u_lane2.u_gen._06290_", "u_core.u_lane2.u_gen._06294_",
    "u_core.u_lane2.u_gen._06296_", "u_core.u_lane2.u_gen._06298_", "u_core.u_lane2.u_gen._06300_",
    "u_core.u_lane2.u_gen._06302_", "u_core.u_lane2.u_gen._06304_", "u_core.u_lane2.u_gen._06349_",
    "u_core.u_lane2.u_gen._06352_", "u_core.u_lane2.u_gen._06353_", "u_core.u_lane2.u_gen._06354_",
    "u_core.u_lane2.u_gen._06356_", "u_core.u_lane2.u_gen._06357_", "u_core.u_lane2.u_gen._06358_",
    "u_core.u_lane2.u_gen._06361_", "u_core.u_lane2.u_gen._06362_", "u_core.u_lane2.u_gen._06363_",
    "u_core.u_lane2.u_gen._06364_", "u_core.u_lane2.u_gen._06365_", "u_core.u_lane2.u_gen._06368_",
    "u_core.u_lane2.u_gen._06369_", "u_core.u_lane2.u_gen._06405_", "u_core.u_lane2.u_gen._06407_",
    "u_core.u_lane2.u_gen._06408_", "u_core.u_lane2.u_gen._06409_", "u_core.u_lane2.u_gen._06410_",
    "u_core.u_lane2.u_gen._06449_", "u_core.u_lane2.u_gen._06450_", "u_core.u_lane2.u_gen._06451_",
    "u_core.u_lane2.u_gen._06452_", "u_core.u_lane2.u_gen._06455_", "u_core.u_lane2.u_gen._06466_",
    "u_core.u_lane2.u_gen._06467_", "u_core.u_lane2.u_gen._06468_", "u_core.u_lane2.u_gen._06495_",
    "u_core.u_lane2.u_gen._06496_", "u_core.u_lane2.u_gen._06524_", "u_core.u_lane2.u_gen._06525_",
    "u_core.u_lane2.u_gen._06526_", "u_core.u_lane2.u_gen._06527_", "u_core.u_lane2.u_gen._06528_",
    "u_core.u_lane2.u_gen._06529_", "u_core.u_lane2.u_gen._06530_", "u_core.u_lane2.u_gen._06531_",
    "u_core.u_lane2.u_gen._06532_", "u_core.u_lane2.u_gen._06533_", "u_core.u_lane2.u_gen._06534_",
    "u_core.u_lane2.u_gen._06535_", "u_core.u_lane2.u_gen._06538_", "u_core.u_lane2.u_gen._06539_",
    "u_core.u_lane2.u_gen._06540_", "u_core.u_lane2.u_gen._06541_", "u_core.u_lane2.u_gen._06542_",
    "u_core.u_lane2.u_gen._06543_", "u_core.u_lane2.u_gen._06544_", "u_core.u_lane2.u_gen._06545_",
    "u_core.u_lane2.u_gen._06546_", "u_core.u_lane2.u_gen._06547_", "u_core.u_lane2.u_gen._06548_",
    "u_core.u_lane2.u_gen._06567_", "u_core.u_lane2.u_gen._06568_", "u_core.u_lane2.u_gen._06569_",
    "u_core.u_lane2.u_gen._06570_", "u_core.u_lane2.u_gen._06571_", "u_core.u_lane2.u_gen._06572_",
    "u_core.u_lane2.u_gen._06573_", "u_core.u_lane2.u_gen._06575_", "u_core.u_lane2.u_gen._06589_",
    "u_core.u_lane2.u_gen._06606_", "u_core.u_lane2.u_gen._06607_", "u_core.u_lane2.u_gen._06609_",
    "u_core.u_lane2.u_gen._06610_", "u_core.u_lane2.u_gen._06611_", "u_core.u_lane2.u_gen._06612_",
    "u_core.u_lane2.u_gen._06613_", "u_core.u_lane2.u_gen._06699_", "u_core.u_lane2.u_gen._06700_",
    "u_core.u_lane2.u_gen._06702_", "u_core.u_lane2.u_gen._06707_", "u_core.u_lane2.u_gen._06709_",
    "u_core.u_lane2.u_gen._06711_", "u_core.u_lane2.u_gen._06713_", "u_core.u_lane2.u_gen._06715_",
    "u_core.u_lane2.u_gen._06717_", "u_core.u_lane2.u_gen._06732_", "u_core.u_lane2.u_gen._06792_",
    "u_core.u_lane2.u_gen._06793_", "u_core.u_lane2.u_gen._06794_", "u_core.u_lane2.u_gen._06795_",
    "u_core.u_lane2.u_gen._07002_", "u_core.u_lane2.u_gen._07003_", "u_core.u_lane2.u_gen._07004_",
    "u_core.u_lane2.u_gen._07005_", "u_core.u_lane2.u_gen._07006_", "u_core.u_lane2.u_gen._07007_",
    "u_core.u_lane2.u_gen._07008_", "u_core.u_lane2.u_gen._07009_", "u_core.u_lane2.u_gen._07010_",
    "u_core.u_lane2.u_gen._07017_", "u_core.u_lane2.u_gen._07018_", "u_core.u_lane2.u_gen._07024_",
    "u_core.u_lane2.u_gen._07025_", "u_core.u_lane2.u_gen._07026_", "u_core.u_lane2.u_gen._07027_",
    "u_core.u_lane2.u_gen._07028_", "u_core.u_lane2.u_gen._07029_", "u_core.u_lane2.u_gen._07030_",
    "u_core.u_lane2.u_gen._07031_", "u_core.u_lane2.u_gen._07032_", "u_core.u_lane2.u_gen._07033_",
    "u_core.u_lane2.u_gen._07046_", "u_core.u_lane2.u_gen._07047_", "u_core.u_lane2.u_gen._07048_",
    "u_core.u_lane2.u_gen._07049_", "u_core.u_lane2.u_gen._07053_", "u_core.u_lane2.u_gen._07054_",
    "u_core.u_lane2.u_gen._07055_", "u_core.u_lane2.u_gen._07056_", "u_core.u_lane2.u_gen._07057_",
    "u_core.u_lane2.u_gen._07058_", "u_core.u_lane2.u_gen._07063_", "u_core.u_lane2.u_gen._07065_",
    "u_core.u_lane2.u_gen._07370_", "u_core.u_lane2.u_gen._07528_", "u_core.u_lane2.u_gen._07531_",
    "u_core.u_lane2.u_gen._07532_", "u_core.u_lane2.u_gen._07533_", "u_core.u_lane2.u_gen._07534_",
    "u_core.u_lane2.u_gen._07535_", "u_core.u_lane2.u_gen._07537_", "u_core.u_lane2.u_gen._07539_",
    "u_core.u_lane2.u_gen._07540_", "u_core.u_lane2.u_gen._07575_", "u_core.u_lane2.u_gen._07576_",
    "u_core.u_lane2.u_gen._07577_", "u_core.u_lane2.u_gen._07578_", "u_core.u_lane2.u_gen._07581_",
    "u_core.u_lane2.u_gen._07680_", "u_core.u_lane2.u_gen._07681_", "u_core.u_lane2.u_gen._07685_",
    "u_core.u_lane2.u_gen._07686_", "u_core.u_lane2.u_gen._07687_", "u_core.u_lane2.u_gen._07688_",
    "u_core.u_lane2.u_gen._07689_", "u_core.u_lane2.u_gen._07692_", "u_core.u_lane2.u_gen._07693_",
    "u_core.u_lane2.u_gen._07694_", "u_core.u_lane2.u_gen._07696_", "u_core.u_lane2.u_gen._07697_",
    "u_core.u_lane2.u_gen._07700_", "u_core.u_lane2.u_gen._07903_", "u_core.u_lane2.u_gen._07904_",
    "u_core.u_lane2.u_gen._07905_", "u_core.u_lane3.u_gen._04112_", "u_core.u_lane3.u_gen._04113_",
    "u_core.u_lane3.u_gen._04160_", "u_core.u_lane3.u_gen._04186_", "u_core.u_lane3.u_gen._04299_",
    "u_core.u_lane3.u_gen._04593_", "u_core.u_lane3.u_gen._04875_", "u_core.u_lane3.u_gen._05040_",
    "u_core.u_lane3.u_gen._05050_", "u_core.u_lane3.u_gen._05073_", "u_core.u_lane3.u_gen._05080_",
    "u_core.u_lane3.u_gen._05087_", "u_core.u_lane3.u_gen._05151_", "u_core.u_lane3.u_gen._05179_",
    "u_core.u_lane3.u_gen._05181_", "u_core.u_lane3.u_gen._05182_", "u_core.u_lane3.u_gen._05183_",
    "u_core.u_lane3.u_gen._05185_", "u_core.u_lane3.u_gen._05187_", "u_core.u_lane3.u_gen._05189_",
    "u_core.u_lane3.u_gen._05193_", "u_core.u_lane3.u_gen._05195_", "u_core.u_lane3.u_gen._05197_",
    "u_core.u_lane3.u_gen._05198_", "u_core.u_lane3.u_gen._05199_", "u_core.u_lane3.u_gen._05201_",
    "u_core.u_lane3.u_gen._05345_", "u_core.u_lane3.u_gen._05515_", "u_core.u_lane3.u_gen._05773_",
    "u_core.u_lane3.u_gen._05782_", "u_core.u_lane3.u_gen._05787_", "u_core.u_lane3.u_gen._05792_",
    "u_core.u_lane3.u_gen._05793_", "u_core.u_lane3.u_gen._05795_", "u_core.u_lane3.u_gen._05797_",
    "u_core.u_lane3.u_gen._05799_", "u_core.u_lane3.u_gen._05801_", "u_core.u_lane3.u_gen._05803_",
    "u_core.u_lane3.u_gen._05807_", "u_core.u_lane3.u_gen._05809_", "u_core.u_lane3.u_gen._05810_",
    "u_core.u_lane3.u_gen._05811_", "u_core.u_lane3.u_gen._05813_", "u_core.u_lane3.u_gen._05815_",
    "u_core.u_lane3.u_gen._05817_", "u_core.u_lane3.u_gen._05821_", "u_core.u_lane3.u_gen._05822_",
    "u_core.u_lane3.u_gen._05823_", "u_core.u_lane3.u_gen._05824_", "u_core.u_lane3.u_gen._05825_",
    "u_core.u_lane3.u_gen._05827_", "u_core.u_lane3.u_gen._05829_", "u_core.u_lane3.u_gen._05831_",
    "u_core.u_lane3.u_gen._05883_", "u_core.u_lane3.u_gen._05892_", "u_core.u_lane3.u_gen._05894_",
    "u_core.u_lane3.u_gen._05896_", "u_core.u_lane3.u_gen._05898_", "u_core.u_lane3.u_gen._05900_",
    "u_core.u_lane3.u_gen._05902_", "u_core.u_lane3.u_gen._05906_", "u_core.u_lane3.u_gen._05908_",
    "u_core.u_lane3.u_gen._05910_", "u_core.u_lane3.u_gen._05912_", "u_core.u_lane3.u_gen._05913_",
    "u_core.u_lane3.u_gen._05914_", "u_core.u_lane3.u_gen._05916_", "u_core.u_lane3.u_gen._05917_",
    "u_core.u_lane3.u_gen._05919_", "u_core.u_lane3.u_gen._05921_", "u_core.u_lane3.u_gen._05922_",
    "u_core.u_lane3.u_gen._05923_", "u_core.u_lane3.u_gen._05924_", "u_core.u_lane3.u_gen._05925_",
    "u_core.u_lane3.u_gen._05926_", "u_core.u_lane3.u_gen._05927_", "u_core.u_lane3.u_gen._05928_",
    "u_core.u_lane3.u_gen._05976_", "u_core.u_lane3.u_gen._05977_", "u_core.u_lane3.u_gen._05986_",
    "u_core.u_lane3.u_gen._05993_", "u_core.u_lane3.u_gen._05994_", "u_core.u_lane3.u_gen._05995_",
    "u_core.u_lane3.u_gen._05999_", "u_core.u_lane3.u_gen._06048_", "u_core.u_lane3.u_gen._06049_",
    "u_core.u_lane3.u_gen._06058_", "u_core.u_lane3.u_gen._06059_", "u_core.u_lane3.u_gen._06060_",
    "u_core.u_lane3.u_gen._06061_", "u_core.u_lane3.u_gen._06062_", "u_core.u_lane3.u_gen._06064_",
    "u_core.u_lane3.u_gen._06065_", "u_core.u_lane3.u_gen._06066_", "u_core.u_lane3.u_gen._06067_",
    "u_core.u_lane3.u_gen._06068_", "u_core.u_lane3.u_gen._06069_", "u_core.u_lane3.u_gen._06072_",
    "u_core.u_lane3.u_gen._06073_", "u_core.u_lane3.u_gen._06074_", "u_core.u_lane3.u_gen._06075_",
    "u_core.u_lane3.u_gen._06076_", "u_core.u_lane3.u_gen._06077_", "u_core.u_lane3.u_gen._06078_",
    "u_core.u_lane3.u_gen._06079_", "u_core.u_lane3.u_gen._06080_", "u_core.u_lane3.u_gen._06081_",
    "u_core.u_lane3.u_gen._06082_", "u_core.u_lane3.u_gen._06083_", "u_core.u_lane3.u_gen._06084_",
    "u_core.u_lane3.u_gen._06085_", "u_core.u_lane3.u_gen._06086_", "u_core.u_lane3.u_gen._06094_",
    "u_core.u_lane3.u_gen._06101_", "u_core.u_lane3.u_gen._06102_", "u_core.u_lane3.u_gen._06103_",
    "u_core.u_lane3.u_gen._06104_", "u_core.u_lane3.u_gen._06152_", "u_core.u_lane3.u_gen._06153_",
    "u_core.u_lane3.u_gen._06155_", "u_core.u_lane3.u_gen._06159_", "u_core.u_lane3.u_gen._06161_",
    "u_core.u_lane3.u_gen._06163_", "u_core.u_lane3.u_gen._06165_", "u_core.u_lane3.u_gen._06167_",
    "u_core.u_lane3.u_gen._06174_", "u_core.u_lane3.u_gen._06175_", "u_core.u_lane3.u_gen._06176_",
    "u_core.u_lane3.u_gen._06178_", "u_core.u_lane3.u_gen._06179_", "u_core.u_lane3.u_gen._06180_",
    "u_core.u_lane3.u_gen._06182_", "u_core.u_lane3.u_gen._06184_", "u_core.u_lane3.u_gen._06185_",
    "u_core.u_lane3.u_gen._06206_", "u_core.u_lane3.u_gen._06207_", "u_core.u_lane3.u_gen._06208_",
    "u_core.u_lane3.u_gen._06210_", "u_core.u_lane3.u_gen._06212_", "u_core.u_lane3.u_gen._06214_",
    "u_core.u_lane3.u_gen._06216_", "u_core.u_lane3.u_gen._06218_", "u_core.u_lane3.u_gen._06220_",
    "u_core.u_lane3.u_gen._06221_", "u_core.u_lane3.u_gen._06289_", "u_core.u_lane3.u_gen._06295_",
    "u_core.u_lane3.u_gen._06298_", "u_core.u_lane3.u_gen._06303_", "u_core.u_lane3.u_gen._06304_",
    "u_core.u_lane3.u_gen._06306_", "u_core.u_lane3.u_gen._06307_", "u_core.u_lane3.u_gen._06308_",
    "u_core.u_lane3.u_gen._06309_", "u_core.u_lane3.u_gen._06310_", "u_core.u_lane3.u_gen._06311_",
    "u_core.u_lane3.u_gen._06312_", "u_core.u_lane3.u_gen._06313_", "u_core.u_lane3.u_gen._06314_",
    "u_core.u_lane3.u_gen._06315_", "u_core.u_lane3.u_gen._06316_", "u_core.u_lane3.u_gen._06317_",
    "u_core.u_lane3.u_gen._06340_", "u_core.u_lane3.u_gen._06343_", "u_core.u_lane3.u_gen._06345_",
    "u_core.u_lane3.u_gen._06353_", "u_core.u_lane3.u_gen._06510_", "u_core.u_lane3.u_gen._06511_",
    "u_core.u_lane3.u_gen._06512_", "u_core.u_lane3.u_gen._06513_", "u_core.u_lane3.u_gen._06514_",
    "u_core.u_lane3.u_gen._06515_", "u_core.u_lane3.u_gen._06524_", "u_core.u_lane3.u_gen._06525_",
    "u_core.u_lane3.u_gen._06526_", "u_core.u_lane3.u_gen._06527_", "u_core.u_lane3.u_gen._06528_",
    "u_core.u_lane3.u_gen._06529_", "u_core.u_lane3.u_gen._06530_", "u_core.u_lane3.u_gen._06531_",
    "u_core.u_lane3.u_gen._06532_", "u_core.u_lane3.u_gen._06533_", "u_core.u_lane3.u_gen._06534_",
    "u_core.u_lane3.u_gen._06535_", "u_core.u_lane3.u_gen._06536_", "u_core.u_lane3.u_gen._06537_",
    "u_core.u_lane3.u_gen._06538_", "u_core.u_lane3.u_gen._06539_", "u_core.u_lane3.u_gen._06540_",
    "u_core.u_lane3.u_gen._06541_", "u_core.u_lane3.u_gen._06542_", "u_core.u_lane3.u_gen._06543_",
    "u_core.u_lane3.u_gen._06553_", "u_core.u_lane3.u_gen._06557_", "u_core.u_lane3.u_gen._06558_",
    "u_core.u_lane3.u_gen._06566_", "u_core.u_lane3.u_gen._06567_", "u_core.u_lane3.u_gen._06568_",
    "u_core.u_lane3.u_gen._06569_", "u_core.u_lane3.u_gen._06570_", "u_core.u_lane3.u_gen._06571_",
    "u_core.u_lane3.u_gen._06572_", "u_core.u_lane3.u_gen._06579_", "u_core.u_lane3.u_gen._06580_",
    "u_core.u_lane3.u_gen._06581_", "u_core.u_lane3.u_gen._06582_", "u_core.u_lane3.u_gen._06583_",
    "u_core.u_lane3.u_gen._06584_", "u_core.u_lane3.u_gen._06585_", "u_core.u_lane3.u_gen._06586_",
    "u_core.u_lane3.u_gen._06587_", "u_core.u_lane3.u_gen._06588_", "u_core.u_lane3.u_gen._06589_",
    "u_core.u_lane3.u_gen._06590_", "u_core.u_lane3.u_gen._06591_", "u_core.u_lane3.u_gen._06592_",
    "u_core.u_lane3.u_gen._06593_", "u_core.u_lane3.u_gen._06594_", "u_core.u_lane3.u_gen._06608_",
    "u_core.u_lane3.u_gen._06635_", "u_core.u_lane3.u_gen._06637_", "u_core.u_lane3.u_gen._06638_",
    "u_core.u_lane3.u_gen._06639_", "u_core.u_lane3.u_gen._06641_", "u_core.u_lane3.u_gen._06664_",
    "u_core.u_lane3.u_gen._06665_", "u_core.u_lane3.u_gen._06666_", "u_core.u_lane3.u_gen._06667_",
    "u_core.u_lane3.u_gen._06668_", "u_core.u_lane3.u_gen._06671_", "u_core.u_lane3.u_gen._06672_",
    "u_core.u_lane3.u_gen._06675_", "u_core.u_lane3.u_gen._06676_", "u_core.u_lane3.u_gen._06679_",
    "u_core.u_lane3.u_gen._06685_", "u_core.u_lane3.u_gen._06687_", "u_core.u_lane3.u_gen._06690_",
    "u_core.u_lane3.u_gen._06707_", "u_core.u_lane3.u_gen._06708_", "u_core.u_lane3.u_gen._06709_",
    "u_core.u_lane3.u_gen._06718_", "u_core.u_lane3.u_gen._06731_", "u_core.u_lane3.u_gen._06742_",
    "u_core.u_lane3.u_gen._06749_", "u_core.u_lane3.u_gen._06750_", "u_core.u_lane3.u_gen._06751_",
    "u_core.u_lane3.u_gen._06752_", "u_core.u_lane3.u_gen._06753_", "u_core.u_lane3.u_gen._06754_",
    "u_core.u_lane3.u_gen._06755_", "u_core.u_lane3.u_gen._06756_", "u_core.u_lane3.u_gen._06757_",
    "u_core.u_lane3.u_gen._06758_", "u_core.u_lane3.u_gen._06759_", "u_core.u_lane3.u_gen._06760_",
    "u_core.u_lane3.u_gen._06761_", "u_core.u_lane3.u_gen._06762_", "u_core.u_lane3.u_gen._06763_",
    "u_core.u_lane3.u_gen._06764_", "u_core.u_lane3.u_gen._06765_", "u_core.u_lane3.u_gen._06766_",
    "u_core.u_lane3.u_gen._06767_", "u_core.u_lane3.u_gen._06768_", "u_core.u_lane3.u_gen._06772_",
    "u_core.u_lane3.u_gen._06773_", "u_core.u_lane3.u_gen._06774_", "u_core.u_lane3.u_gen._06775_",
    "u_core.u_lane3.u_gen._06776_", "u_core.u_lane3.u_gen._06777_", "u_core.u_lane3.u_gen._06778_",
    "u_core.u_lane3.u_gen._06779_", "u_core.u_lane3.u_gen._06780_", "u_core.u_lane3.u_gen._06781_",
    "u_core.u_lane3.u_gen._06782_", "u_core.u_lane3.u_gen._06783_", "u_core.u_lane3.u_gen._06784_",
    "u_core.u_lane3.u_gen._06785_", "u_core.u_lane3.u_gen._06786_", "u_core.u_lane3.u_gen._06787_",
    "u_core.u_lane3.u_gen._06788_", "u_core.u_lane3.u_gen._06789_", "u_core.u_lane3.u_gen._07341_",
    "u_core.u_lane3.u_gen._07379_", "u_core.u_lane3.u_gen._07409_", "u_core.u_lane3.u_gen._07410_",
    "u_core.u_lane3.u_gen._07526_", "u_core.u_lane3.u_gen._07527_", "u_core.u_lane3.u_gen._07529_",
    "u_core.u_lane3.u_gen._07941_", "u_core.u_lane3.u_gen._08051_",
]
reason = "the functional ECO of release 1.3 removes the gates that it leaves without a load"

# bounds of the edit from its plan: the patch's cells and the repair of the edit's timing, the gates that the
# patch removes, and the nets that the router rewires, those beside the touched ones included
[[goal]]
figure = "cells_added"
max = 3100

[[goal]]
figure = "cells_removed"
max = 878

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9400
