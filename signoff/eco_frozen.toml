# Written by eco/frozen_exceptions.py from the routed base and the ECO layout: do not edit by hand
[frozen]
start = "build/route/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "drain_*", "_080705_", "_080708_", "_080710_", "_081519_", "_082139_", "_082363_", "_083306_",
  "_084840_", "_084844_", "_085182_", "_085554_", "_085555_", "_085556_", "_085558_", "_085934_",
  "_085935_", "_086733_", "_087564_", "_087565_", "_087919_", "_087920_", "_087921_", "_087922_",
  "_087923_", "_087924_", "_088092_", "_088093_", "_088097_", "_088534_", "_088536_", "_088540_",
  "_089130_", "_089131_", "_089133_", "_089134_", "_089756_", "_089758_", "_089759_", "_090158_",
  "_090160_", "_091138_", "_091139_", "_091140_", "_091708_", "_091709_", "_092924_", "_092925_",
  "_092926_", "_092928_", "_092929_", "_093086_", "_093089_", "_093091_", "_093138_", "_093139_",
  "_093140_", "_093142_", "_093196_", "_093197_", "_093199_", "_093200_", "_093683_", "_093684_",
  "_093685_", "_093687_", "_094546_", "_094547_", "_094549_", "_094550_", "_094551_", "_095115_",
  "_095119_", "_110412_", "output211", "output212", "output213", "output214", "output215", "output216",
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
  "output377", "output378", "output379", "output380", "output381", "rebuffer21586",
]
reason = "The drain pins move to the north edge, where the memory writer's new place needs them, so their shapes, edge and order along the edges change. The base cells listed are the port buffers of the drain outputs, which move to rows near their new pins and may be resized; repeaters that the ECO adds count under the goal on cells added and moved."
