# Written by eco/frozen_exceptions.py from the routed base and the ECO layout: do not edit by hand
[frozen]
start = "build/route/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "drain_*", "_076454_", "_076455_", "_076456_", "_076459_", "_076460_", "_077130_", "_077136_",
  "_078119_", "_078122_", "_078123_", "_078874_", "_078878_", "_079228_", "_079230_", "_079996_",
  "_081092_", "_081093_", "_082062_", "_082064_", "_082065_", "_082368_", "_082369_", "_082370_",
  "_082831_", "_082833_", "_082836_", "_083789_", "_083790_", "_083791_", "_084134_", "_084135_",
  "_084708_", "_084709_", "_084710_", "_084711_", "_084916_", "_084917_", "_085569_", "_085571_",
  "_085572_", "_086769_", "_086770_", "_086976_", "_086977_", "_086978_", "_088311_", "_088312_",
  "_088313_", "_088314_", "_089392_", "_089396_", "_089571_", "_089573_", "_089574_", "_089575_",
  "_089695_", "_089696_", "_089697_", "_089967_", "_089968_", "_089969_", "_090809_", "_091703_",
  "_091705_", "_091706_", "_091708_", "_092136_", "_092138_", "_092139_", "_092344_", "_092345_",
  "_092346_", "_092348_", "output211", "output212", "output213", "output214", "output215", "output216",
  "output217", "output218", "output219", "output220", "output221", "output222", "output223", "output224",
  "output225", "output226", "output227", "output228", "output229", "output230", "output231", "output232",
  "output233", "output234", "output235", "output236", "output237", "output238", "output239", "output240",
  "output241", "output242", "output243", "output244", "output245", "output246", "output247", "output248",
  "output249", "output250", "output251", "output252", "output253", "output254", "output255", "output256",
  "output257", "output258", "output259", "output260", "output261", "output262", "output263", "output264",
  "output265", "output266", "output267", "output268", "output269", "output270", "output271", "output272",
  "output273", "output274", "output275", "output276", "output277", "output278", "output279", "output280",
  "output281", "output282", "output283", "output284", "output285", "output286", "output287", "output288",
  "output289", "output290", "output291", "output292", "output293", "output294", "output295", "output296",
  "output297", "output298", "output299", "output300", "output301", "output302", "output303", "output304",
  "output305", "output306", "output307", "output308", "output309", "output310", "output311", "output312",
  "output313", "output314", "output315", "output316", "output317", "output318", "output319", "output320",
  "output321", "output322", "output323", "output324", "output325", "output326", "output327", "output328",
  "output329", "output330", "output331", "output332", "output333", "output334", "output335", "output336",
  "output337", "output338", "output339", "output340", "output341", "output342", "output343", "output344",
  "output345", "output346", "output347", "output348", "output349", "output350", "output351", "output352",
  "output353", "output354", "output355", "output356", "output357", "output358", "output359", "output360",
  "output361", "output362", "output363", "output364", "output365", "output366", "output367", "output368",
  "output369", "output370", "output371", "output372", "output373", "output374", "output375", "output376",
  "output377", "output378", "output379", "output380", "output381", "rebuffer1347", "load_slew12813", "load_slew12814",
  "load_slew19222",
]
reason = "The drain pins move to the north edge, where the memory writer's new place needs them, so their shapes, edge and order along the edges change. The base cells listed are the port buffers of the drain outputs, which move to rows near their new pins and may be resized; repeaters that the ECO adds count under the goal on cells added and moved."
