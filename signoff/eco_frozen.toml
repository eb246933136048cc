# Written by eco/frozen_exceptions.py from the routed base and the ECO layout: do not edit by hand
[frozen]
start = "build/route/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "drain_*", "_078273_", "_078274_", "_079554_", "_080517_", "_080931_", "_080932_", "_080935_",
  "_082473_", "_083322_", "_083323_", "_084200_", "_084206_", "_084808_", "_084809_", "_084811_",
  "_085678_", "_086546_", "_086550_", "_087092_", "_087208_", "_087210_", "_087211_", "_087212_",
  "_088095_", "_088096_", "_088097_", "_088100_", "_088531_", "_088988_", "_088990_", "_088991_",
  "_089309_", "_089311_", "_089313_", "_089314_", "_090294_", "_090298_", "_091238_", "_091239_",
  "_091240_", "_091241_", "_091243_", "_092046_", "_092049_", "_092137_", "_092138_", "_092140_",
  "_092142_", "_092249_", "_092250_", "_092252_", "_092253_", "_092506_", "_092507_", "_092508_",
  "_093098_", "_093100_", "_093761_", "_093764_", "_093765_", "_094107_", "_094109_", "_094111_",
  "output211", "output212", "output213", "output214", "output215", "output216", "output217", "output218",
  "output219", "output220", "output221", "output222", "output223", "output224", "output225", "output226",
  "output227", "output228", "output229", "output230", "output231", "output232", "output233", "output234",
  "output235", "output236", "output237", "output238", "output239", "output240", "output241", "output242",
  "output243", "output244", "output245", "output246", "output247", "output248", "output249", "output250",
  "output251", "output252", "output253", "output254", "output255", "output256", "output257", "output258",
  "output259", "output260", "output261", "output262", "output263", "output264", "output265", "output266",
  "output267", "output268", "output269", "output270", "output271", "output272", "output273", "output274",
  "output275", "output276", "output277", "output278", "output279", "output280", "output281", "output282",
  "output283", "output284", "output285", "output286", "output287", "output288", "output289", "output290",
  "output291", "output292", "output293", "output294", "output295", "output296", "output297", "output298",
  "output299", "output300", "output301", "output302", "output303", "output304", "output305", "output306",
  "output307", "output308", "output309", "output310", "output311", "output312", "output313", "output314",
  "output315", "output316", "output317", "output318", "output319", "output320", "output321", "output322",
  "output323", "output324", "output325", "output326", "output327", "output328", "output329", "output330",
  "output331", "output332", "output333", "output334", "output335", "output336", "output337", "output338",
  "output339", "output340", "output341", "output342", "output343", "output344", "output345", "output346",
  "output347", "output348", "output349", "output350", "output351", "output352", "output353", "output354",
  "output355", "output356", "output357", "output358", "output359", "output360", "output361", "output362",
  "output363", "output364", "output365", "output366", "output367", "output368", "output369", "output370",
  "output371", "output372", "output373", "output374", "output375", "output376", "output378", "output379",
  "output380", "output381", "load_slew21473", "load_slew21479", "load_slew21480",
]
reason = "The drain pins move to the north edge, where the memory writer's new place needs them, so their shapes, edge and order along the edges change. The base cells listed are the port buffers of the drain outputs, which move to rows near their new pins and may be resized; repeaters that the ECO adds count under the goal on cells added and moved."
