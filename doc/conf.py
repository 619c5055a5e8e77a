project = "Montbretia-D2D"
root_doc = "index"
