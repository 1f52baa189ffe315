# stages after placement
