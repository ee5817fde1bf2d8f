import pya

image = pya.QImage(source)
scaled = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not scaled.save(target):
    raise RuntimeError("cannot write " + target)
