import pya

# an indexed palette keeps the strip picture small enough for the readme
image = pya.QImage(path)
image.convertToFormat(pya.QImage.Format_Indexed8).save(path)
